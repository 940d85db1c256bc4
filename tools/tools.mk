# SYNTHESIS
# $(call synthesize,LEVEL,SDC,LIBRARIES,BLACKBOXES,SOURCES)
SYNTH_THREADS ?= 4
SYNTH_LEAK_PRICE ?= 0.5
synth_leak_price = $(or $(SYNTH_LEAK_PRICE_$(1)),$(SYNTH_LEAK_PRICE))
SYNTH_EFFORT ?= medium
synth_effort = $(or $(SYNTH_EFFORT_$(1)),$(SYNTH_EFFORT))
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LEAK_PRICE=$(call synth_leak_price,$(1)) \
	SYNTH_SETUP_UNCERTAINTY=$(SYNTH_SETUP_UNCERTAINTY_$(1)) SYNTH_EFFORT=$(call synth_effort,$(1)) \
	/usr/bin/time -f '%e s %M KB' -o build/$(1)/synth.time gatesyn tools/synth.tcl $(1) $(2) build/$(1) "$(3)" "$(4)" $(5) > build/$(1)/synth.log 2>&1

# LAYOUT
# $(call layout,LEVEL,SCRIPT,LOG); wall time and peak memory go beside the log. Each level's stages run
# at a fixed thread count, since placement and the tree come out differently at another: one thread,
# and six for nnp_desc for its size. The routing stages set their own from ROUTE_THREADS.
LAYOUT_THREADS ?= 1
LAYOUT_THREADS_nnp_desc ?= 6
layout = LEVEL=$(1) /usr/bin/time -f '%e s %M KB' -o $(basename $(3)).time \
	laypnr -threads $(or $(LAYOUT_THREADS_$(1)),$(LAYOUT_THREADS)) -exit $(2) > $(3) 2>&1

# PICTURE
# $(call picture,LEVEL,STAGE)
picture = LEVEL=$(1) STAGE=$(2) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl \
	> build/$(1)/picture.log 2>&1

# EQUIVALENCE
# $(call equivalence,LEVEL,NETLIST,SDC,LIBRARIES,BLACKBOXES,SOURCES); the summary and the exit status of
# the checker go to build/equivalence/LEVEL. $(call equivalence_ci,LEVELS) proves each level and then
# requires the broken case to be found unequal.
EQUIVALENCE_DIR ?= build/equivalence
EQUIVALENCE_WALL ?= 1200
equivalence = BUILD_DIR=$(EQUIVALENCE_DIR) THREADS=$(SYNTH_THREADS) TIME_LIMIT=$(EQUIVALENCE_WALL) RESETS="$(RESETS_$(1))" \
	SYNTH_LEAK_PRICE=$(call synth_leak_price,$(1)) SYNTH_SETUP_UNCERTAINTY=$(SYNTH_SETUP_UNCERTAINTY_$(1)) \
	SYNTH_EFFORT=$(call synth_effort,$(1)) \
	SYNTH_NETLIST=build/$(1)/synth.v \
	tools/equivalence/run.sh $(1) $(2) $(3) "$(4)" "$(5)" $(6)
equivalence_ci = BUILD_DIR=$(EQUIVALENCE_DIR) tools/equivalence/ci.sh $(1)

# SCAN SHIFT
# $(call scan_netlist,LEVEL,STAGE) writes the stitched netlist of a stage; $(call scanshift,STAGE) shifts
# a pattern through every chain of the three levels and requires the broken case to fail
SCAN_DIR ?= build/scanshift
SCAN_THREADS ?= 4
scan_netlist = mkdir -p $(SCAN_DIR) && STAGE=$(2) NETLIST=$(SCAN_DIR)/$(1).$(2).v \
	$(call layout,$(1),tools/scanshift/netlist.tcl,$(SCAN_DIR)/$(1).$(2).log)
scanshift = BUILD_DIR=$(SCAN_DIR) STAGE=$(1) THREADS=$(SCAN_THREADS) tools/scanshift/ci.sh
