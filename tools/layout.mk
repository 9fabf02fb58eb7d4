# Place-and-route tool of the layout flow

# The flow takes it in place of OpenROAD, with OpenROAD's command line and Tcl
LAYOUT_EXE ?= /usr/local/bin/laypnr
