# TILE
# ORFS synthesis, then our own OpenROAD stages, each reading the database of
# the stage before.

TILE := $(BUILD)/tile
TILE_RTL ?= $(sort $(wildcard $(ROOT)/rtl/rxeq_tile*.v))
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_NETLIST := $(TILE)/results/asap7/rxeq_tile/base/1_2_yosys.v
TILE_SYNTH := $(TILE)/results/asap7/rxeq_tile/base/1_synth.odb
TILE_SETUP := flow/tile/setup.tcl constraints/rxeq_tile.func.sdc
TILE_LATE := $(TILE_SETUP) flow/tile/figures.tcl
ASAP7 := $(FLOW_HOME)/platforms/asap7

TILE_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/tile/config.mk WORK_HOME=$(ROOT)/$(TILE) \
	NUM_CORES=$(THREADS) TILE_RTL="$(TILE_RTL)" DONT_USE_CELLS="$(TILE_DONT_USE)"

# Each stage logs to build/tile/log and fails on any Tcl error.
define tile_stage
	@mkdir -p $(TILE)/log $(TILE)/reports
	set -o pipefail; TILE_DIR=$(TILE) TILE_NETLIST=$(TILE_NETLIST) $(3) \
	openroad -exit -no_init -threads $(THREADS) $(1) 2>&1 | tee $(TILE)/log/$(2).log
endef

# STAMPS
# Every checkout gives the sources new dates, so a stage depends on a stamp
# of its own inputs instead: the sha1 of their content, rewritten only when
# it changes. A changed script reruns its stage, and the new database then
# reruns every stage after it.
tile_stamp = $(shell mkdir -p $(TILE)/stamps; \
	hash=$$(sha1sum $(2) | cut -c1-40 | sha1sum | cut -c1-40); \
	test "$$(cat $(TILE)/stamps/$(1) 2>/dev/null)" = "$$hash" || echo $$hash > $(TILE)/stamps/$(1); \
	echo $(TILE)/stamps/$(1))

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-global-place tile-ci tile-place \
	tile-cts tile-route tile-final tile-views tile-views-cts tile-signoff tile-early-lef tile-picture
all: tile-place
test: tile-ci
signoff: tile-signoff

tile-synth: $(TILE_SYNTH)
tile-floorplan: $(TILE)/2_1_floorplan.odb
tile-pdn: $(TILE)/2_2_pdn.odb
tile-scan: $(TILE)/2_3_scan.odb
tile-global-place: $(TILE)/3_1_global_place.odb
tile-ci: $(TILE)/reports/ci_checks.txt
tile-place: $(TILE)/4_place.odb
tile-cts: $(TILE)/5_cts.odb
tile-route: $(TILE)/6_final.odb
tile-final: $(TILE)/6_final.gds
tile-views: $(TILE)/views/rxeq_tile_ss.lib $(TILE)/views/rxeq_tile_ff.lib $(TILE)/views/rxeq_tile_tt.lib $(TILE)/views/rxeq_tile.lef
tile-views-cts: $(TILE)/views_cts/rxeq_tile_ss.lib $(TILE)/views_cts/rxeq_tile_ff.lib $(TILE)/views_cts/rxeq_tile_tt.lib $(TILE)/views_cts/rxeq_tile.lef
tile-early-lef: $(TILE)/2_2_pdn.odb
	$(call tile_stage,flow/tile/early_lef.tcl,early_lef)
tile-picture: runs/tile_placed.png runs/tile_routed.png

# SYNTHESIS
# ORFS runs serially, since under a parallel make its two-target netlist
# rule started Yosys twice at once. ORFS tracks its own inputs only, so its
# results are cleared first. Its last synthesis step reads the netlist into
# OpenROAD, which is the proof that our own stages can read it too.
$(TILE_SYNTH): $(call tile_stamp,1_synth,$(TILE_RTL) flow/tile/config.mk constraints/rxeq_tile.func.sdc)
	@test -n "$(TILE_RTL)" || { echo "no tile RTL found"; exit 1; }
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth

# FLOORPLAN TO PLACEMENT
$(TILE)/2_1_floorplan.odb: $(TILE_SYNTH) $(call tile_stamp,2_1_floorplan,$(TILE_SETUP) flow/tile/floorplan.tcl flow/tile/pins.tcl)
	$(call tile_stage,flow/tile/floorplan.tcl,2_1_floorplan)

$(TILE)/2_2_pdn.odb: $(TILE)/2_1_floorplan.odb $(call tile_stamp,2_2_pdn,$(TILE_SETUP) flow/tile/pdn.tcl)
	$(call tile_stage,flow/tile/pdn.tcl,2_2_pdn)

$(TILE)/2_3_scan.odb: $(TILE)/2_2_pdn.odb $(call tile_stamp,2_3_scan,$(TILE_SETUP) flow/tile/scan_swap.tcl)
	$(call tile_stage,flow/tile/scan_swap.tcl,2_3_scan)

$(TILE)/3_1_global_place.odb: $(TILE)/2_3_scan.odb $(call tile_stamp,3_1_global_place,$(TILE_SETUP) flow/tile/global_place.tcl flow/tile/stitch.tcl)
	$(call tile_stage,flow/tile/global_place.tcl,3_1_global_place)

$(TILE)/reports/ci_checks.txt: $(TILE)/3_1_global_place.odb $(call tile_stamp,ci_checks,$(TILE_SETUP) flow/tile/checks.tcl)
	$(call tile_stage,flow/tile/checks.tcl,ci_checks)

$(TILE)/4_place.odb: $(TILE)/3_1_global_place.odb $(call tile_stamp,4_place,$(TILE_SETUP) flow/tile/place.tcl)
	$(call tile_stage,flow/tile/place.tcl,4_place)

# CLOCK TREE TO ROUTING
$(TILE)/5_cts.odb: $(TILE)/4_place.odb $(call tile_stamp,5_cts,$(TILE_LATE) flow/tile/cts.tcl scripts/clock_sinks.tcl)
	$(call tile_stage,flow/tile/cts.tcl,5_cts)

$(TILE)/6_grt.odb: $(TILE)/5_cts.odb $(call tile_stamp,6_grt,$(TILE_LATE) flow/tile/global_route.tcl scripts/overflow_report.tcl)
	$(call tile_stage,flow/tile/global_route.tcl,6_grt)

$(TILE)/7_drt.odb: $(TILE)/6_grt.odb $(call tile_stamp,7_drt,$(TILE_SETUP) flow/tile/detail_route.tcl)
	$(call tile_stage,flow/tile/detail_route.tcl,7_drt)

# Fill, the final database, its DEF, netlist and SPEF.
$(TILE)/6_final.odb: $(TILE)/7_drt.odb $(call tile_stamp,6_final,$(TILE_LATE) flow/tile/final.tcl scripts/clock_sinks.tcl)
	$(call tile_stage,flow/tile/final.tcl,6_final)

# GDS
# ORFS's own merge script, with a technology file whose LEF paths count
# from the folder of the DEF. Cells stay instances of the kit's layouts.
$(TILE)/6_final.gds: $(TILE)/6_final.odb $(call tile_stamp,6_final_gds,$(ASAP7)/KLayout/asap7.lyt)
	@mkdir -p $(TILE)/objects $(TILE)/log
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(TILE)/objects/klayout.lyt --reference-dir $(TILE) \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
	set -o pipefail; klayout -zz -rd design_name=rxeq_tile -rd in_def=$(TILE)/6_final.def \
	  -rd in_files="$(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TILE)/objects/klayout.lyt -rd out_file=$(TILE)/6_final_partial.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE)/log/6_final_gds.log
	mv $(TILE)/6_final_partial.gds $@

# VIEWS
# One session a corner, since a session with both corners gives the fast
# view the slow clock-to-output. The abstract comes with the slow view.
# The views of the clock tree stage serve a top run that stops at
# placement, as its CI does, and cannot wait for the tile to be routed.
TILE_VIEW_STAMP = $(call tile_stamp,views,$(TILE_SETUP) flow/tile/views.tcl constraints/rxeq_tile.view.sdc)

$(TILE)/views/rxeq_tile_ss.lib $(TILE)/views/rxeq_tile.lef &: $(TILE)/6_final.odb $(TILE_VIEW_STAMP)
	$(call tile_stage,flow/tile/views.tcl,views_ss,TILE_CORNERS=ss TILE_VIEW_STAGE=6_final TILE_VIEW_DIR=$(TILE)/views)

$(TILE)/views/rxeq_tile_ff.lib: $(TILE)/6_final.odb $(TILE_VIEW_STAMP)
	$(call tile_stage,flow/tile/views.tcl,views_ff,TILE_CORNERS=ff TILE_VIEW_STAGE=6_final TILE_VIEW_DIR=$(TILE)/views)

# Sign-off reads the typical view for the top's power and clock slew.
$(TILE)/views/rxeq_tile_tt.lib: $(TILE)/6_final.odb $(TILE_VIEW_STAMP)
	$(call tile_stage,flow/tile/views.tcl,views_tt,TILE_CORNERS=tt TILE_VIEW_STAGE=6_final TILE_VIEW_DIR=$(TILE)/views)

$(TILE)/views_cts/rxeq_tile_ss.lib $(TILE)/views_cts/rxeq_tile.lef &: $(TILE)/5_cts.odb $(TILE_VIEW_STAMP)
	$(call tile_stage,flow/tile/views.tcl,views_cts_ss,TILE_CORNERS=ss TILE_VIEW_STAGE=5_cts TILE_VIEW_DIR=$(TILE)/views_cts)

$(TILE)/views_cts/rxeq_tile_ff.lib: $(TILE)/5_cts.odb $(TILE_VIEW_STAMP)
	$(call tile_stage,flow/tile/views.tcl,views_cts_ff,TILE_CORNERS=ff TILE_VIEW_STAGE=5_cts TILE_VIEW_DIR=$(TILE)/views_cts)

$(TILE)/views_cts/rxeq_tile_tt.lib: $(TILE)/5_cts.odb $(TILE_VIEW_STAMP)
	$(call tile_stage,flow/tile/views.tcl,views_cts_tt,TILE_CORNERS=tt TILE_VIEW_STAGE=5_cts TILE_VIEW_DIR=$(TILE)/views_cts)

# SIGN-OFF
# The whole run takes many minutes. OPEN passes here, with every miss in
# signoff/pending.
tile-signoff: $(TILE)/6_final.gds tile-views
	signoff run signoff/rxeq_tile.toml --out $(BUILD)/signoff/rxeq_tile -j $(THREADS)

# PICTURES
runs/tile_placed.png: $(TILE)/4_place.odb $(call tile_stamp,picture_placed,flow/tile/picture.py)
	klayout -zz -rd def_file=$(TILE)/4_place.def -rd png_file=$@ -r flow/tile/picture.py

runs/tile_routed.png: $(TILE)/6_final.gds $(call tile_stamp,picture_routed,flow/tile/picture_routed.py)
	klayout -zz -rd gds_file=$(TILE)/6_final.gds -rd png_file=$@ -r flow/tile/picture_routed.py
