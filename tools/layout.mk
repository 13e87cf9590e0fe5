# ---------------------------------------------------------------------------
# layout.mk: place-and-route tool of the layout flow
# ---------------------------------------------------------------------------
# laypnr takes OpenROAD's command line and Tcl, and runs the flow's stages.
# Its databases are read by laypnr alone: the flow hands layouts to other
# tools as DEF.

LAYOUT_TOOL ?= $(shell command -v laypnr)
