# cells added since the floorplan (port, repair and scan buffers) join the supplies
global_connect
