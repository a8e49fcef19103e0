# TOP LEVEL
TOP_BUILD := $(BUILD)/top
TILE_VIEWS ?= $(BUILD)/tile/views
TOP_SPINE_UM ?= 40
TOP_CHANNEL_UM ?= 6
export TOP_BUILD TILE_VIEWS TOP_SPINE_UM TOP_CHANNEL_UM

TOP_ORFS := $(abspath $(TOP_BUILD))
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/rxeq_top/base
TOP_VIEWS := $(TILE_VIEWS)/rxeq_tile.lef $(TILE_VIEWS)/rxeq_tile_ss.lib $(TILE_VIEWS)/rxeq_tile_ff.lib
TOP_OPENROAD = set -o pipefail; mkdir -p $(TOP_BUILD)/logs; \
  openroad -no_init -no_splash -threads $(THREADS) -exit

# Each stage depends on a stamp of its inputs' content, as the tile's do, so
# a new checkout reruns only what changed. The tile's views enter at the
# floorplan, where their outline and timing are first used.
top_stamp = $(shell mkdir -p $(TOP_BUILD)/stamps; \
	hash=$$(sha1sum $(2) | cut -c1-40 | sha1sum | cut -c1-40); \
	test "$$(cat $(TOP_BUILD)/stamps/$(1) 2>/dev/null)" = "$$hash" || echo $$hash > $(TOP_BUILD)/stamps/$(1); \
	echo $(TOP_BUILD)/stamps/$(1))
TOP_TIMING := flow/top/libs.tcl flow/top/timing.tcl constraints/rxeq_top.func.sdc

.PHONY: top-synth top-ci top-place top-cts top-grt top-route top-eco top-final top-signoff top-picture check-floorplan
all: top-place
test: top-ci check-floorplan
signoff: top-signoff

top-synth: $(TOP_BUILD)/1_synth.v
top-ci: $(TOP_BUILD)/6_global.odb flow/top/checks.tcl constraints/rxeq_top.shift.sdc
	for mode in func shift; do \
	  export TOP_MODE=$$mode; $(TOP_OPENROAD) flow/top/checks.tcl 2>&1 | tee $(TOP_BUILD)/logs/checks_$$mode.log || exit 1; \
	done
top-place: $(TOP_BUILD)/7_place.odb
top-cts: $(TOP_BUILD)/8_cts.odb
top-grt: $(TOP_BUILD)/9_grt.odb
top-route: $(TOP_BUILD)/10_drt.odb
top-eco: $(TOP_BUILD)/13_vt.odb
top-final: $(TOP_BUILD)/6_final.gds
top-picture: runs/top_placed.png runs/top_routed.png runs/top_plan.png

# Floorplan and scan targets of both levels, on the newest placed databases.
check-floorplan: top-ci
	$(TOP_OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/check_floorplan.log

# SYNTHESIS
# The platform sets DONT_USE_CELLS itself, so the whole list goes on the
# command line. DFFHQx4 has no scan twin. OpenROAD's Verilog reader refuses
# signed ports, which the hierarchical netlist keeps on submodules, so the
# keyword is dropped from the copy that the stages read. The clean and the
# synthesis are separate serial calls, so that a parallel make cannot run
# them at once, and the netlist is asked for as a file, so that ORFS writes the
# clock period and the canonical RTL ahead of it.
TOP_SYNTH_ORFS = $(MAKE) -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/top/config.mk \
	WORK_HOME=$(TOP_ORFS) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L"
$(TOP_BUILD)/1_synth.v: $(call top_stamp,1_synth,$(wildcard rtl/*.v) constraints/rxeq_top.func.sdc flow/top/config.mk) | $(TOP_VIEWS)
	$(TOP_SYNTH_ORFS) clean_synth
	$(TOP_SYNTH_ORFS) $(TOP_ORFS_RESULTS)/1_2_yosys.v
	sed -E 's/^(\s*(input|output|inout|wire))\s+signed\s/\1 /' $(TOP_ORFS_RESULTS)/1_2_yosys.v > $@

# FLOORPLAN TO PLACEMENT
# The tile's views are built in the same run, after make has read this file,
# so the floorplan's stamp is written again once they exist, ahead of the
# stage. Without that the stamp of a clean run leaves them out, and the next
# make ran the top again from its floorplan.
$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(call top_stamp,1_floorplan,flow/top/floorplan.tcl flow/top/libs.tcl $(wildcard $(TOP_VIEWS))) | $(TOP_VIEWS)
	@: $(call top_stamp,1_floorplan,flow/top/floorplan.tcl flow/top/libs.tcl $(TOP_VIEWS))
	$(TOP_OPENROAD) flow/top/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/1_floorplan.log
$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/1_floorplan.odb $(call top_stamp,2_scan,flow/top/scan_swap.tcl)
	$(TOP_OPENROAD) flow/top/scan_swap.tcl 2>&1 | tee $(TOP_BUILD)/logs/2_scan.log
$(TOP_BUILD)/3_macros.odb: $(TOP_BUILD)/2_scan.odb $(call top_stamp,3_macros,flow/top/macros.tcl)
	$(TOP_OPENROAD) flow/top/macros.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_macros.log
$(TOP_BUILD)/4_pdn.odb: $(TOP_BUILD)/3_macros.odb $(call top_stamp,4_pdn,flow/top/pdn.tcl)
	$(TOP_OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(TOP_BUILD)/logs/4_pdn.log
$(TOP_BUILD)/5_pins.odb: $(TOP_BUILD)/4_pdn.odb $(call top_stamp,5_pins,flow/top/pins.tcl)
	$(TOP_OPENROAD) flow/top/pins.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_pins.log
$(TOP_BUILD)/6_global.odb: $(TOP_BUILD)/5_pins.odb $(call top_stamp,6_global,flow/top/place.tcl flow/top/broadcast.tcl flow/top/stitch.tcl $(TOP_TIMING))
	$(TOP_OPENROAD) flow/top/place.tcl 2>&1 | tee $(TOP_BUILD)/logs/6_global.log
$(TOP_BUILD)/7_place.odb: $(TOP_BUILD)/6_global.odb $(call top_stamp,7_place,flow/top/repair.tcl flow/top/regions.tcl $(TOP_TIMING))
	$(TOP_OPENROAD) flow/top/repair.tcl 2>&1 | tee $(TOP_BUILD)/logs/7_place.log

# CLOCK TREE TO ROUTING
$(TOP_BUILD)/8_cts_tree.odb: $(TOP_BUILD)/7_place.odb $(call top_stamp,8_cts_tree,flow/top/cts.tcl flow/top/clock_trunk.tcl flow/top/trunk_vias.lef scripts/clock_sinks.tcl $(TOP_TIMING))
	$(TOP_OPENROAD) flow/top/cts.tcl 2>&1 | tee $(TOP_BUILD)/logs/8_cts_tree.log
$(TOP_BUILD)/8_cts.odb: $(TOP_BUILD)/8_cts_tree.odb $(call top_stamp,8_cts,flow/top/cts_repair.tcl flow/top/ports.tcl scripts/clock_sinks.tcl flow/top/clock_arrivals.tcl flow/top/regions.tcl $(TOP_TIMING))
	$(TOP_OPENROAD) flow/top/cts_repair.tcl 2>&1 | tee $(TOP_BUILD)/logs/8_cts.log
$(TOP_BUILD)/9_grt.odb: $(TOP_BUILD)/8_cts.odb $(call top_stamp,9_grt,flow/top/global_route.tcl flow/top/trunk_rule.tcl flow/top/regions.tcl scripts/overflow_report.tcl $(TOP_TIMING))
	$(TOP_OPENROAD) flow/top/global_route.tcl 2>&1 | tee $(TOP_BUILD)/logs/9_grt.log
$(TOP_BUILD)/10_drt.odb: $(TOP_BUILD)/9_grt.odb $(call top_stamp,10_drt,flow/top/detail_route.tcl flow/top/trunk_rule.tcl)
	$(TOP_OPENROAD) flow/top/detail_route.tcl 2>&1 | tee $(TOP_BUILD)/logs/10_drt.log

# ECO
# The routed top's own extraction, then a repair on it where setup, hold or
# a slew or capacitance limit misses, routed again from the guides; two
# rounds, the second on the first one's extraction, since the nets that a round routes
# anew read only an estimate while it repairs (top-r15: +2.4 ps foreseen,
# -26.5 ps extracted).
TOP_EXTRACT = $(TOP_OPENROAD) flow/top/extract.tcl
$(TOP_BUILD)/10_drt.spef: $(TOP_BUILD)/10_drt.odb $(call top_stamp,10_drt_spef,flow/top/extract.tcl flow/top/libs.tcl)
	export EXTRACT_STAGE=10_drt; $(TOP_EXTRACT) 2>&1 | tee $(TOP_BUILD)/logs/10_drt_spef.log
$(TOP_BUILD)/11_eco.odb: $(TOP_BUILD)/10_drt.odb $(TOP_BUILD)/10_drt.spef $(call top_stamp,11_eco,flow/top/eco.tcl flow/top/ports.tcl flow/top/trunk_rule.tcl flow/top/route_markers.tcl flow/top/regions.tcl $(TOP_TIMING))
	export ECO_FROM=10_drt ECO_TO=11_eco; $(TOP_OPENROAD) flow/top/eco.tcl 2>&1 | tee $(TOP_BUILD)/logs/11_eco.log
$(TOP_BUILD)/11_eco.spef: $(TOP_BUILD)/11_eco.odb $(call top_stamp,11_eco_spef,flow/top/extract.tcl flow/top/libs.tcl)
	export EXTRACT_STAGE=11_eco; $(TOP_EXTRACT) 2>&1 | tee $(TOP_BUILD)/logs/11_eco_spef.log
$(TOP_BUILD)/12_eco.odb: $(TOP_BUILD)/11_eco.odb $(TOP_BUILD)/11_eco.spef $(call top_stamp,12_eco,flow/top/eco.tcl flow/top/ports.tcl flow/top/trunk_rule.tcl flow/top/route_markers.tcl flow/top/regions.tcl $(TOP_TIMING))
	export ECO_FROM=11_eco ECO_TO=12_eco; $(TOP_OPENROAD) flow/top/eco.tcl 2>&1 | tee $(TOP_BUILD)/logs/12_eco.log
$(TOP_BUILD)/12_eco.spef: $(TOP_BUILD)/12_eco.odb $(call top_stamp,12_eco_spef,flow/top/extract.tcl flow/top/libs.tcl)
	export EXTRACT_STAGE=12_eco; $(TOP_EXTRACT) 2>&1 | tee $(TOP_BUILD)/logs/12_eco_spef.log

# Nets that the extraction still reads over 70% of the slew limit are split
# by a buffer half-way and the top is routed again.
$(TOP_BUILD)/12_slew.odb: $(TOP_BUILD)/12_eco.odb $(TOP_BUILD)/12_eco.spef $(call top_stamp,12_slew,flow/top/slew_split.tcl flow/top/trunk_rule.tcl flow/top/route_markers.tcl flow/top/regions.tcl $(TOP_TIMING))
	$(TOP_OPENROAD) flow/top/slew_split.tcl 2>&1 | tee $(TOP_BUILD)/logs/12_slew.log
$(TOP_BUILD)/12_slew.spef: $(TOP_BUILD)/12_slew.odb $(call top_stamp,12_slew_spef,flow/top/extract.tcl flow/top/libs.tcl)
	export EXTRACT_STAGE=12_slew; $(TOP_EXTRACT) 2>&1 | tee $(TOP_BUILD)/logs/12_slew_spef.log

# Setup that the rounds and the split leave is taken by Vt swaps timed on
# the last extraction, which move no wire.
$(TOP_BUILD)/13_vt.odb: $(TOP_BUILD)/12_slew.odb $(TOP_BUILD)/12_slew.spef $(call top_stamp,13_vt,flow/top/vt_swap.tcl $(TOP_TIMING))
	$(TOP_OPENROAD) flow/top/vt_swap.tcl 2>&1 | tee $(TOP_BUILD)/logs/13_vt.log

# Fill, the final database, its DEF, netlist and SPEF.
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/13_vt.odb $(call top_stamp,6_final,flow/top/final.tcl flow/top/trunk_rule.tcl scripts/clock_sinks.tcl flow/top/clock_arrivals.tcl $(TOP_TIMING))
	$(TOP_OPENROAD) flow/top/final.tcl 2>&1 | tee $(TOP_BUILD)/logs/6_final.log

# GDS
# ORFS's merge script with the tile's own GDS beside the kit's cells. The
# technology file's LEF paths count from the folder of the DEF.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(BUILD)/tile/6_final.gds
	@mkdir -p $(TOP_BUILD)/objects
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/objects/klayout.lyt --reference-dir $(TOP_BUILD) \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ROOT)/flow/top/trunk_vias.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(abspath $(TILE_VIEWS))/rxeq_tile.lef
	set -o pipefail; klayout -zz -rd design_name=rxeq_top -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds $(abspath $(BUILD))/tile/6_final.gds" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TOP_BUILD)/objects/klayout.lyt -rd out_file=$(TOP_BUILD)/6_final_partial.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/logs/6_final_gds.log
	mv $(TOP_BUILD)/6_final_partial.gds $@

# SIGN-OFF
# The tile's run comes first, since the top's check of levels reads it.
top-signoff: $(TOP_BUILD)/6_final.gds tile-signoff
	signoff run signoff/rxeq_top.toml --out $(BUILD)/signoff/rxeq_top -j $(THREADS)

# PICTURE
runs/top_routed.png: $(TOP_BUILD)/6_final.gds flow/top/picture_routed.py
	klayout -zz -rd gds_file=$(TOP_BUILD)/6_final.gds -rd png_file=$@ -r flow/top/picture_routed.py

# The plan is drawn from the database, which keeps the regions and net types
# that the GDS has lost. OpenROAD's Python runs it, since it imports both
# odb and KLayout's modules.
runs/top_plan.png: $(TOP_BUILD)/6_final.odb flow/top/picture_plan.py
	openroad -python -no_splash -threads 1 flow/top/picture_plan.py $< $@

# POWER SOURCES
# The bump feed points that the power grid stage finds on the M9 straps go
# to sign-off as a committed, generated file. A strap drawn in several
# pieces gives a point more than once, so repeats are dropped.
.PHONY: top-power-sources
top-power-sources: $(TOP_BUILD)/4_pdn.odb
	$(PYTHON) -c 'import re, sys; \
	lines = ["# Generated by flow/top/pdn.tcl and make top-power-sources from build/top/power_sources.toml", "[power]"]; \
	[lines.append("%s = [%s]" % (m.group(1), ", ".join(dict.fromkeys(re.findall(r"\[\"M9\", [0-9.]+, [0-9.]+\]", m.group(2)))))) \
	 for m in (re.match(r"(\S+) = \[(.*)\]$$", line) for line in open(sys.argv[1])) if m]; \
	open(sys.argv[2], "w").write("\n".join(lines) + "\n")' $(TOP_BUILD)/power_sources.toml signoff/rxeq_top.power.toml

# PLACED PICTURE
# KLayout reads the tile's LEF by an absolute path, since LEF paths count
# from the DEF's folder.
runs/top_placed.png: $(TOP_BUILD)/7_place.odb flow/top/picture_placed.py
	@mkdir -p $(TOP_BUILD)/picture
	echo 'read_db $<; write_def $(TOP_BUILD)/picture/7_place.def' | openroad -no_init -no_splash -threads 2 -exit
	klayout -zz -rd def_file=$(TOP_BUILD)/picture/7_place.def -rd tile_lef=$(abspath $(TILE_VIEWS))/rxeq_tile.lef \
	  -rd png_file=$@ -r flow/top/picture_placed.py
