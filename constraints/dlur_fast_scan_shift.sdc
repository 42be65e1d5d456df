# fast grade: scan shift runs every domain at 100 MHz, as in the base grade
source [file join [file dirname [info script]] dlur_scan_shift.sdc]
