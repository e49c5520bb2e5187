source [file join [file dirname [info script]] report_tree.tcl]
report_tree "at global route"
