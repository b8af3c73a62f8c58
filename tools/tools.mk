# SYNTHESIS
SYNTH ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= high
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR ?= laypnr
PNR_THREADS ?= 8
PNR_RUN = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit
# Detailed routing stops after this many seconds with what violations are left, so that the
# flow ends in bounded time.
ROUTE_ARGS = -droute_time_limit 6000
# The ECO stage on the routed database: laypnr's routed timing repair and finish_route. Its
# routing calls share one time limit.
ECO_HOOK = tools/eco_hook.tcl
ECO_ROUTE_ARGS = -droute_time_limit 1800
# A route that the time limit stopped has shorts and opens, and the final stage still extracts
# it for its timing figures.
EXTRACT_ARGS = -allow_connection_faults

# SIMULATION
SIM ?= poppy
SIM_RUN = $(SIM) sim

# EQUIVALENCE
EQUIV ?= eqcheck
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 7200
EQUIV_RUN = $(EQUIV) --config

# LAYOUT DATABASE READER
# The router's own database is read back by the router, since OpenROAD can't open it.
ODB_READER ?= $(PNR)

TOOL_VERSIONS = $(SYNTH) $(PNR) $(SIM) $(EQUIV)
