source $::env(SCAN_SCRIPT)
scan_swap
