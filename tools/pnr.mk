# PLACE AND ROUTE
# The router runs every stage script; OpenROAD draws the pictures, since the router draws none.
LAYPNR ?= laypnr
OPENROAD ?= openroad
PNR = $(LAYPNR) -exit -no_init -threads $(THREADS)
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(THREADS)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
