# Tool commands

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl
REFERENCE = gatesyn ref

# Layout: the router takes OpenROAD's Tcl. The strict run stops at any constraint that
# matches nothing.
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
LAYOUT_STRICT = laypnr -exit -no_splash -threads $(THREADS) --no-guess
CONSTRAINT_CHECK = tools/check_constraints.tcl

# Equivalence
PROVE = tools/eqcheck.sh

# Simulation
SIMULATE = poppy sim

# Pictures and timing views in OpenROAD itself, which can't read the router's databases
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# The equivalence step under the checker's own name
.PHONY: eqcheck
eqcheck: equivalence

# ECO on a routed database: patch, layout and equivalence rounds
ECO_LAYOUT = tools/eco_layout.sh
