source $::env(SCAN_SCRIPT)
scan_stitch
estimate_parasitics -placement
