# Flow settings with the context port on the east edge

source flow/settings.tcl
dict set pin_edges west {}
dict lappend pin_edges east ctx_*
