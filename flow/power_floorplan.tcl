# Scan flops and clock gate test enables

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] gate_test_enable.tcl]
