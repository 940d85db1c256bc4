LEVEL ?= nnp_lane

include tools/tools.mk

# LIBRARIES
LIBDIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
# The RVT sequential library is read but barred, so that a stray RVT cell is reported rather than
# left unlinked.
CELL_LIBS = $(LIBDIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(foreach vt,LVT SLVT,$(LIBDIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(LIBDIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
	$(LIBDIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
LIBS_nnp_lane = $(CELL_LIBS) $(LIBDIR)/fakeram_256x128.lib $(LIBDIR)/fakeregfile_64x64.lib
LIBS_nnp_desc = $(CELL_LIBS) $(LIBDIR)/fakeram7_64x256.lib $(LIBDIR)/fakeram7_128x64.lib
MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeram7_64x256 fakeram7_128x64,$(LIBDIR)/$(macro).lib)
LIBS_nnp_tile = $(CELL_LIBS) $(MACRO_LIBS)

# SOURCES
COMMON = $(wildcard rtl/common/*.sv)
SOURCES_nnp_lane = $(wildcard rtl/lane/*.sv) $(COMMON)
SOURCES_nnp_desc = $(wildcard rtl/desc/*.sv) $(COMMON)
SOURCES_nnp_tile = $(wildcard rtl/tile/*.sv) rtl/lane/nnp_lane.sv rtl/desc/nnp_desc.sv $(COMMON)
BLACKBOXES_nnp_tile = nnp_desc nnp_lane

# INPUT STAMPS
# A built file depends on the stamp of its inputs, which holds a checksum of each input and the
# STAMP_WORDS of its command, and which is rewritten only when they change. The stamp is updated as its
# recipe is expanded, after the inputs are made. The + keeps make -n from taking it as changed, and a
# failed update turns the recipe into false. STAMP_WORDS is private, since a target variable would pass
# to the stamps of the stages before.
%.inputs: FORCE
	+$(shell python3 scripts/stamp.py $@ '$(STAMP_WORDS)' $(filter-out FORCE,$^) || echo false)

# STAGES
B = build/$(LEVEL)
FLOW_COMMON = flow/common.tcl tools/layout.tcl flow/platform.tcl flow/$(LEVEL)/settings.tcl constraints/$(LEVEL).func.sdc
# Every stage of the top times the partitions by their slow and fast views, so each depends on them.
ifeq ($(LEVEL),nnp_tile)
FLOW_COMMON += $(foreach level,nnp_lane nnp_desc,$(foreach view,lef SS.lib FF.lib,build/$(level)/$(level).$(view)))
endif

# Views and GDS come from the repaired, routed database of each level.
VIEW_STAGE = 11_repair
GDS_STAGE = 11_repair

.PHONY: synth floorplan pins pdn scan place cts groute route gds report picture abstract check check-cases all clean ci
.DELETE_ON_ERROR:

synth: $(B)/synth.v
floorplan: $(B)/1_floorplan.odb
pins: $(B)/2_pins.odb
pdn: $(B)/3_pdn.odb
scan: $(B)/4_scan.odb
place: $(B)/7_dplace.odb $(B)/7_dplace.summary.rpt
cts: $(B)/8_cts.odb
groute: $(B)/9_groute.odb
route: $(B)/11_repair.odb
gds: $(B)/$(LEVEL).gds
report: $(B)/7_dplace.summary.rpt
picture: $(B)/7_dplace.png
abstract: $(B)/$(LEVEL).lef $(B)/$(LEVEL).SS.lib $(B)/$(LEVEL).TT.lib $(B)/$(LEVEL).FF.lib

$(B)/synth.v.inputs: tools/synth.tcl constraints/$(LEVEL).func.sdc $(SOURCES_$(LEVEL))
# nnp_desc is synthesized 40 ps inside its clock, since the estimate at the clock itself missed by
# 25 ps, with the arithmetic of the pair, triplet and scatter stages at the limit, and the layout then
# adds its own loss. SLVT is priced lower there, so that the margin costs no area, and therefore no
# width of the tile (estimate -1 ps for +0.14% of area, against +0 ps for +1.1% at the usual price).
SYNTH_SETUP_UNCERTAINTY_nnp_desc = 60
SYNTH_LEAK_PRICE_nnp_desc = 0.3
# The longest synthesis effort takes nnp_desc's estimate from 41 to 27 ps short of the clock with that
# margin, with 2.4% fewer cells, in a little over three minutes.
SYNTH_EFFORT_nnp_desc = max
$(B)/synth.v.inputs: private STAMP_WORDS = $(strip $(LIBS_$(LEVEL)) $(BLACKBOXES_$(LEVEL)) \
	$(call synth_leak_price,$(LEVEL)) $(SYNTH_SETUP_UNCERTAINTY_$(LEVEL)) $(SYNTH_EFFORT_$(LEVEL)))
$(B)/synth.v: $(B)/synth.v.inputs
	mkdir -p $(B)
	$(call synthesize,$(LEVEL),constraints/$(LEVEL).func.sdc,$(LIBS_$(LEVEL)),$(BLACKBOXES_$(LEVEL)),$(SOURCES_$(LEVEL)))

# Each stage reads the database of the one before and writes its own, with a DEF beside it.
$(B)/1_floorplan.odb.inputs: $(B)/synth.v flow/floorplan.tcl flow/$(LEVEL)/floorplan.tcl $(FLOW_COMMON)
$(B)/1_floorplan.odb: $(B)/1_floorplan.odb.inputs
	$(call layout,$(LEVEL),flow/floorplan.tcl,$(B)/floorplan.log)
$(B)/2_pins.odb.inputs: $(B)/1_floorplan.odb flow/pins.tcl flow/crossing.tcl flow/$(LEVEL)/pins.tcl $(FLOW_COMMON)
$(B)/2_pins.odb: $(B)/2_pins.odb.inputs
	$(call layout,$(LEVEL),flow/pins.tcl,$(B)/pins.log)
$(B)/3_pdn.odb.inputs: $(B)/2_pins.odb flow/pdn.tcl flow/$(LEVEL)/pdn.tcl $(FLOW_COMMON)
$(B)/3_pdn.odb: $(B)/3_pdn.odb.inputs
	$(call layout,$(LEVEL),flow/pdn.tcl,$(B)/pdn.log)
$(B)/4_scan.odb.inputs: $(B)/3_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)
$(B)/4_scan.odb: $(B)/4_scan.odb.inputs
	$(call layout,$(LEVEL),flow/scan_swap.tcl,$(B)/scan_swap.log)
$(B)/5_gplace.odb.inputs: $(B)/4_scan.odb flow/global_place.tcl $(wildcard flow/$(LEVEL)/anchors.tcl) $(FLOW_COMMON)
$(B)/5_gplace.odb: $(B)/5_gplace.odb.inputs
	$(call layout,$(LEVEL),flow/global_place.tcl,$(B)/global_place.log)
$(B)/6_stitch.odb.inputs: $(B)/5_gplace.odb flow/scan_stitch.tcl $(FLOW_COMMON)
$(B)/6_stitch.odb: $(B)/6_stitch.odb.inputs
	$(call layout,$(LEVEL),flow/scan_stitch.tcl,$(B)/scan_stitch.log)
$(B)/7_dplace.odb.inputs: $(B)/6_stitch.odb flow/detail_place.tcl $(FLOW_COMMON)
$(B)/7_dplace.odb: $(B)/7_dplace.odb.inputs
	$(call layout,$(LEVEL),flow/detail_place.tcl,$(B)/detail_place.log)
$(B)/8_cts.odb.inputs: $(B)/7_dplace.odb flow/cts.tcl $(FLOW_COMMON)
$(B)/8_cts.odb: $(B)/8_cts.odb.inputs
	$(call layout,$(LEVEL),flow/cts.tcl,$(B)/cts.log)
$(B)/9_groute.odb.inputs: $(B)/8_cts.odb flow/global_route.tcl $(wildcard flow/$(LEVEL)/route_regions.tcl) $(FLOW_COMMON)
$(B)/9_groute.odb: $(B)/9_groute.odb.inputs
	$(call layout,$(LEVEL),flow/global_route.tcl,$(B)/global_route.log)
$(B)/10_droute.odb.inputs: $(B)/9_groute.odb flow/detail_route.tcl $(wildcard flow/$(LEVEL)/route_regions.tcl) $(FLOW_COMMON)
$(B)/10_droute.odb: $(B)/10_droute.odb.inputs
	$(call layout,$(LEVEL),flow/detail_route.tcl,$(B)/detail_route.log)
$(B)/11_repair.odb.inputs: $(B)/10_droute.odb flow/routed_repair.tcl flow/hold_ends.tcl flow/slew_drivers.tcl flow/fill.tcl constraints/$(LEVEL).shift.sdc constraints/b0.sdc $(FLOW_COMMON)
$(B)/11_repair.odb: $(B)/11_repair.odb.inputs
	$(call layout,$(LEVEL),flow/routed_repair.tcl,$(B)/routed_repair.log)

# B0 ECO
# The B0 stepping is a scripted change of the routed A0 database, which stays as make builds it. The
# ECO stage writes its own database, and the B0 GDS is streamed from it.
.PHONY: eco eco-gds eco-abstract
eco: $(B)/12_b0.odb
eco-gds: $(B)/$(LEVEL).b0.gds
eco-abstract: $(B)/$(LEVEL).b0.lef $(B)/$(LEVEL).b0.SS.lib $(B)/$(LEVEL).b0.TT.lib $(B)/$(LEVEL).b0.FF.lib
$(B)/12_b0.odb.inputs: $(B)/11_repair.odb eco/b0.tcl eco/setup_kept.tcl flow/hold_ends.tcl flow/slew_drivers.tcl constraints/b0.sdc constraints/$(LEVEL).shift.sdc $(FLOW_COMMON)
$(B)/12_b0.odb: $(B)/12_b0.odb.inputs
	$(call layout,$(LEVEL),eco/b0.tcl,$(B)/eco_b0.log)
$(B)/$(LEVEL).b0.gds.inputs: $(B)/12_b0.odb flow/gds_merge.py
$(B)/$(LEVEL).b0.gds.inputs: private STAMP_WORDS = $(GDS_LEFS) $(GDS_LEFS_$(LEVEL)) $(GDS_CELLS) $(GDS_CELLS_B0_$(LEVEL))
$(B)/$(LEVEL).b0.gds: $(B)/$(LEVEL).b0.gds.inputs
	klayout -zz -r flow/gds_merge.py -rd def_path=$(B)/12_b0.def -rd out=$@ \
		-rd lefs="$(GDS_LEFS) $(GDS_LEFS_$(LEVEL))" -rd gds="$(GDS_CELLS) $(GDS_CELLS_B0_$(LEVEL))" \
		-rd empty='fake.*' > $(B)/gds.b0.log 2>&1

# B0 views of a partition, one corner a session as for A0, from the ECO's database.
$(B)/$(LEVEL).b0.SS.lib.inputs: $(B)/12_b0.odb flow/abstract.tcl constraints/$(LEVEL).func.sdc
$(B)/$(LEVEL).b0.lef $(B)/$(LEVEL).b0.SS.lib &: $(B)/$(LEVEL).b0.SS.lib.inputs
	ABSTRACT_STAGE=12_b0 CORNER=SS $(call layout,$(LEVEL),flow/abstract.tcl,$(B)/abstract.b0.SS.log)
$(B)/$(LEVEL).b0.TT.lib.inputs $(B)/$(LEVEL).b0.FF.lib.inputs: $(B)/12_b0.odb flow/abstract.tcl constraints/$(LEVEL).func.sdc
$(B)/$(LEVEL).b0.TT.lib $(B)/$(LEVEL).b0.FF.lib: $(B)/$(LEVEL).b0.%.lib: $(B)/$(LEVEL).b0.%.lib.inputs
	ABSTRACT_STAGE=12_b0 CORNER=$* $(call layout,$(LEVEL),flow/abstract.tcl,$(B)/abstract.b0.$*.log)

# GDS
# The cells' layouts are merged by KLayout. The SRAMs have none in the kit and stay as their abstracts.
KIT = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeram7_64x256 fakeram7_128x64,$(KIT)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_nnp_tile = build/nnp_lane/nnp_lane.lef build/nnp_desc/nnp_desc.lef
GDS_CELLS_nnp_tile = build/nnp_lane/nnp_lane.gds build/nnp_desc/nnp_desc.gds
# The top's B0 holds the B0 partitions.
GDS_CELLS_B0_nnp_lane = $(GDS_CELLS_nnp_lane)
GDS_CELLS_B0_nnp_tile = build/nnp_lane/nnp_lane.b0.gds build/nnp_desc/nnp_desc.b0.gds
$(B)/$(LEVEL).gds.inputs: $(B)/$(GDS_STAGE).odb flow/gds_merge.py
$(B)/$(LEVEL).gds.inputs: private STAMP_WORDS = $(GDS_LEFS) $(GDS_LEFS_$(LEVEL)) $(GDS_CELLS) $(GDS_CELLS_$(LEVEL))
$(B)/$(LEVEL).gds: $(B)/$(LEVEL).gds.inputs
	klayout -zz -r flow/gds_merge.py -rd def_path=$(B)/$(GDS_STAGE).def -rd out=$@ \
		-rd lefs="$(GDS_LEFS) $(GDS_LEFS_$(LEVEL))" -rd gds="$(GDS_CELLS) $(GDS_CELLS_$(LEVEL))" \
		-rd empty='fake.*' > $(B)/gds.log 2>&1

$(B)/7_dplace.summary.rpt.inputs: $(B)/7_dplace.odb flow/report.tcl
$(B)/7_dplace.summary.rpt: $(B)/7_dplace.summary.rpt.inputs
	$(call layout,$(LEVEL),flow/report.tcl,$(B)/report.log)
$(B)/7_dplace.png.inputs: $(B)/7_dplace.odb flow/picture.tcl
$(B)/7_dplace.png: $(B)/7_dplace.png.inputs
	$(call picture,$(LEVEL),7_dplace)

# PARTITION VIEWS
# One session for each corner, so a view never takes another corner's delays. The LEF comes with SS,
# from the same session, so the two are one grouped target.
$(B)/$(LEVEL).SS.lib.inputs: $(B)/$(VIEW_STAGE).odb flow/abstract.tcl constraints/$(LEVEL).func.sdc
$(B)/$(LEVEL).lef $(B)/$(LEVEL).SS.lib &: $(B)/$(LEVEL).SS.lib.inputs
	ABSTRACT_STAGE=$(VIEW_STAGE) CORNER=SS $(call layout,$(LEVEL),flow/abstract.tcl,$(B)/abstract.SS.log)
$(B)/$(LEVEL).TT.lib.inputs $(B)/$(LEVEL).FF.lib.inputs: $(B)/$(VIEW_STAGE).odb flow/abstract.tcl constraints/$(LEVEL).func.sdc
$(B)/$(LEVEL).TT.lib $(B)/$(LEVEL).FF.lib: $(B)/$(LEVEL).%.lib: $(B)/$(LEVEL).%.lib.inputs
	ABSTRACT_STAGE=$(VIEW_STAGE) CORNER=$* $(call layout,$(LEVEL),flow/abstract.tcl,$(B)/abstract.$*.log)

# The outline of the lane sets the height of nnp_desc, and both partitions' views set the tile.
ifeq ($(LEVEL),nnp_desc)
$(B)/1_floorplan.odb.inputs $(B)/2_pins.odb.inputs: build/nnp_lane/outline.tcl flow/crossing.tcl
build/nnp_lane/outline.tcl: FORCE
	$(MAKE) floorplan LEVEL=nnp_lane
endif
ifeq ($(LEVEL),nnp_tile)
build/nnp_lane/nnp_lane.lef build/nnp_lane/nnp_lane.SS.lib build/nnp_lane/nnp_lane.FF.lib &: FORCE
	$(MAKE) abstract LEVEL=nnp_lane
build/nnp_desc/nnp_desc.lef build/nnp_desc/nnp_desc.SS.lib build/nnp_desc/nnp_desc.FF.lib &: FORCE
	$(MAKE) abstract LEVEL=nnp_desc
$(B)/$(LEVEL).gds.inputs: $(GDS_CELLS_nnp_tile)
build/nnp_lane/nnp_lane.gds: FORCE
	$(MAKE) gds LEVEL=nnp_lane
build/nnp_desc/nnp_desc.gds: FORCE
	$(MAKE) gds LEVEL=nnp_desc
$(B)/12_b0.odb.inputs: build/nnp_lane/nnp_lane.b0.SS.lib build/nnp_lane/nnp_lane.b0.FF.lib \
	build/nnp_desc/nnp_desc.b0.SS.lib build/nnp_desc/nnp_desc.b0.FF.lib
build/nnp_lane/nnp_lane.b0.SS.lib build/nnp_lane/nnp_lane.b0.FF.lib &: FORCE
	$(MAKE) eco-abstract LEVEL=nnp_lane
build/nnp_desc/nnp_desc.b0.SS.lib build/nnp_desc/nnp_desc.b0.FF.lib &: FORCE
	$(MAKE) eco-abstract LEVEL=nnp_desc
$(B)/$(LEVEL).b0.gds.inputs: build/nnp_lane/nnp_lane.b0.gds build/nnp_desc/nnp_desc.b0.gds
build/nnp_lane/nnp_lane.b0.gds: FORCE
	$(MAKE) eco-gds LEVEL=nnp_lane
build/nnp_desc/nnp_desc.b0.gds: FORCE
	$(MAKE) eco-gds LEVEL=nnp_desc
endif
FORCE:

# CHECKS
CHECK_ARGS_nnp_lane = --scan-def build/nnp_lane/4_scan.def
CHECK_ARGS_nnp_desc = --scan-def build/nnp_desc/4_scan.def
CHECK_ARGS_nnp_tile = --lef build/nnp_lane/nnp_lane.lef --lef build/nnp_desc/nnp_desc.lef
check: $(B)/7_dplace.odb
	python3 scripts/floorplan_check.py --level $(LEVEL) --def $(B)/7_dplace.def $(CHECK_ARGS_$(LEVEL))

# The check must fail on a bad input and name each fault planted in it. The tile cases read a DEF of
# each level from their folder, and the low one must pass.
tile_case = $(foreach level,nnp_tile nnp_desc nnp_lane,--tile-def $(level)=tests/cases/targets/$(1)/$(level).def)
check-cases:
	mkdir -p build
	! python3 scripts/floorplan_check.py --level nnp_lane --def tests/cases/floorplan/lane_bad.def \
		--settings tests/cases/floorplan/lane_bad.settings.tcl > build/floorplan_case.log
	! grep -vxF -f build/floorplan_case.log tests/cases/floorplan/lane_bad.expected
	! python3 scripts/floorplan_check.py --level nnp_desc --def tests/cases/floorplan/desc_bad.def \
		--settings tests/cases/floorplan/desc_bad.settings.tcl > build/floorplan_desc_case.log
	! grep -vxF -f build/floorplan_desc_case.log tests/cases/floorplan/desc_bad.expected
	! python3 scripts/targets_check.py --level nnp_lane --instances tests/cases/targets/instances_low.tsv \
		--config tests/cases/targets/instances_low.toml > build/targets_case.log
	! grep -vxF -f build/targets_case.log tests/cases/targets/instances_low.expected
	! python3 scripts/targets_check.py --tile --stepping B0 $(call tile_case,tile_high) > build/targets_tile_case.log
	! grep -vxF -f build/targets_tile_case.log tests/cases/targets/tile_high.expected
	! python3 scripts/targets_check.py --tile $(call tile_case,tile_low) \
		--tile-def nnp_desc=tests/cases/targets/tile_absent.def > build/targets_tile_missing_case.log
	! grep -vxF -f build/targets_tile_missing_case.log tests/cases/targets/tile_missing.expected
	python3 scripts/targets_check.py --tile --stepping B0 $(call tile_case,tile_low) > build/targets_tile_low_case.log

all:
	$(MAKE) place picture check LEVEL=nnp_lane
	$(MAKE) place picture check LEVEL=nnp_desc
	$(MAKE) place picture check LEVEL=nnp_tile

clean:
	rm -rf $(B)

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# FLAT TIMING
# Setup at SS and hold at FF, one corner a session, from every level's sign-off outputs. Both sessions
# run before the verdict, so a setup miss still leaves the hold report.
.PHONY: flat-timing
flat-timing:
	mkdir -p $(B)/flat
	CORNER=SS $(call layout,$(LEVEL),flow/flat_timing.tcl,$(B)/flat/SS.log); setup=$$?; \
	CORNER=FF $(call layout,$(LEVEL),flow/flat_timing.tcl,$(B)/flat/FF.log); hold=$$?; \
	grep -h '^flat ' $(B)/flat/SS.log $(B)/flat/FF.log; test $$setup = 0 -a $$hold = 0

# TARGET CHECKS
# The hold buffer share binds from the B0 stepping on: make targets-check STEPPING=B0, which judges the
# ECO's database and its own sign-off report.
STEPPING ?= A0
TARGETS_ARGS_B0 = --def $(B)/12_b0.def --report build/signoff/$(LEVEL)_b0/report.json
.PHONY: targets-check targets-check-tile
targets-check:
	python3 scripts/targets_check.py --level $(LEVEL) --stepping $(STEPPING) $(TARGETS_ARGS_$(STEPPING))

# The whole tile's SLVT and hold buffer shares, each partition's cells counted once for each of its
# instances in the top. Every level's DEF of the stepping is read, 11_repair at A0 and 12_b0 at B0.
targets-check-tile:
	python3 scripts/targets_check.py --tile --stepping $(STEPPING)

# RELEASE SIGN-OFF
# Every level to GDS and its views, the B0 ECO of every level with the partitions' B0 views, the
# sign-off command on every configuration one at a time, then the project's own checks. Every step runs even
# where one before failed, and the target fails if any did.
SIGNOFF_JOBS ?= 4
B0_LEVELS = $(patsubst signoff/%_b0.toml,%,$(wildcard signoff/*_b0.toml))
.PHONY: signoff
signoff:
	failed=0; \
	for level in nnp_lane nnp_desc nnp_tile; do \
		$(MAKE) route LEVEL=$$level; $(MAKE) gds abstract LEVEL=$$level || failed=1; \
	done; \
	for level in nnp_lane nnp_desc; do $(MAKE) eco eco-gds eco-abstract LEVEL=$$level || failed=1; done; \
	$(MAKE) eco eco-gds LEVEL=nnp_tile || failed=1; \
	for level in nnp_lane nnp_desc nnp_tile; do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) || failed=1; \
	done; \
	for level in $(B0_LEVELS); do signoff run signoff/$${level}_b0.toml -j $(SIGNOFF_JOBS) || failed=1; done; \
	$(MAKE) scan-check SCAN_STAGE=11_repair || failed=1; \
	$(MAKE) flat-timing LEVEL=nnp_tile || failed=1; \
	for level in nnp_lane nnp_desc nnp_tile; do $(MAKE) targets-check LEVEL=$$level || failed=1; done; \
	for level in $(B0_LEVELS); do $(MAKE) targets-check LEVEL=$$level STEPPING=B0 || failed=1; done; \
	$(MAKE) targets-check-tile || failed=1; \
	$(MAKE) targets-check-tile STEPPING=B0 || failed=1; \
	test $$failed = 0

# EQUIVALENCE
# The final netlist is written from the routed database and proved equal to the RTL of its level. It is
# written on every call, and the routed database is never rebuilt from here: a level without one fails.
# EQUIVALENCE_STAGE names the last routed stage that a stopped build reached (10_droute), and
# EQUIVALENCE_NETLIST another netlist of the level, such as a broken case.
EQUIVALENCE_STAGE ?= 11_repair
RESETS_nnp_lane = rst_n
RESETS_nnp_desc = rst_n
RESETS_nnp_tile = rst_n axi_rst_n
EQUIVALENCE_FINAL = $(EQUIVALENCE_DIR)/$(LEVEL).final.v
EQUIVALENCE_NETLIST ?= $(EQUIVALENCE_FINAL)
EQUIVALENCE_LEVELS ?= nnp_lane nnp_desc nnp_tile
.PHONY: equivalence equivalence-ci
$(EQUIVALENCE_FINAL): FORCE
	@test -f $(B)/$(EQUIVALENCE_STAGE).odb || { echo "$(B)/$(EQUIVALENCE_STAGE).odb not found: $(LEVEL) is not routed" >&2; exit 1; }
	mkdir -p $(EQUIVALENCE_DIR)
	STAGE=$(EQUIVALENCE_STAGE) NETLIST=$@ $(call layout,$(LEVEL),flow/write_netlist.tcl,$(EQUIVALENCE_DIR)/$(LEVEL).final.log)
equivalence: $(EQUIVALENCE_NETLIST)
	$(call equivalence,$(LEVEL),$(EQUIVALENCE_NETLIST),constraints/$(LEVEL).func.sdc,$(LIBS_$(LEVEL)),$(BLACKBOXES_$(LEVEL)),$(SOURCES_$(LEVEL)))
# Each level named, then the broken case, which must be found unequal.
equivalence-ci:
	$(call equivalence_ci,$(EQUIVALENCE_LEVELS))

# SCAN SHIFT
# A pattern is shifted through every chain of each level's netlist in simulation, the partitions inside
# the tile included. SCAN_STAGE names the database, such as the routed one.
SCAN_STAGE ?= 7_dplace
.PHONY: scan-check
scan-check:
	$(foreach level,nnp_lane nnp_desc nnp_tile,$(call scan_netlist,$(level),$(SCAN_STAGE)) && ) true
	$(call scanshift,$(SCAN_STAGE))

# ROUTE CHECKS
# The last stage that a level reached, timed on extracted wires at SS for setup and FF for hold, with
# the counts that must be zero. Router markers and negative slack may stay open under sign-off's own
# pending rows LEVEL:routing and LEVEL:slack. ROUTE_STOPPED=1 tells the check that the level's build
# stopped, which fails it unless the detailed route left markers that the routing row lists.
ROUTE_REPORT_DIR ?= $(B)
ROUTE_STOPPED ?= 0
.PHONY: route-report route-check
route-report:
	mkdir -p $(ROUTE_REPORT_DIR)
	rm -f $(ROUTE_REPORT_DIR)/route_report.txt
	ROUTE_REPORT_DIR=$(ROUTE_REPORT_DIR) $(call layout,$(LEVEL),flow/route_report.tcl,$(ROUTE_REPORT_DIR)/route_report.log)
route-check:
	python3 scripts/route_check.py --level $(LEVEL) --report $(ROUTE_REPORT_DIR)/route_report.txt $(if $(filter 1,$(ROUTE_STOPPED)),--stopped)
