# HAND-OFF
# Views of the routed top and tile for chip integration, in build/handoff.
# This fragment is read ahead of tile.mk and top.mk, so its targets and
# prerequisites name the build folders through $(BUILD) alone.

HANDOFF := $(BUILD)/handoff
HANDOFF_TILE := $(HANDOFF)/tile
HANDOFF_CORNERS := ss ff tt

handoff_stamp = $(shell mkdir -p $(HANDOFF)/stamps; \
	hash=$$(sha1sum $(2) | cut -c1-40 | sha1sum | cut -c1-40); \
	test "$$(cat $(HANDOFF)/stamps/$(1) 2>/dev/null)" = "$$hash" || echo $$hash > $(HANDOFF)/stamps/$(1); \
	echo $(HANDOFF)/stamps/$(1))

.PHONY: handoff
signoff: handoff
handoff: tile-views \
	$(addprefix $(HANDOFF)/rxeq_top,.gds .lef .v .spef .sdc $(HANDOFF_CORNERS:%=_%.lib)) \
	$(addprefix $(HANDOFF_TILE)/rxeq_tile,.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib))

# TOP LAYOUT, NETLIST AND CONSTRAINTS
# The netlist, SPEF and SDC are written by the rule of the final database.
$(HANDOFF)/rxeq_top.gds: $(BUILD)/top/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF)/rxeq_top.,v spef sdc): $(HANDOFF)/rxeq_top.%: $(BUILD)/top/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/top/6_final.$* $@

# TOP VIEWS
# One session a corner, and the abstract with the slow one. Each session
# reads the SPEF beside the database, so the copy comes first and stops the
# rule when extraction has left none.
TOP_VIEW_STAMP = $(call handoff_stamp,top_views,flow/top/views.tcl constraints/rxeq_top.func.sdc)

define top_view
	@mkdir -p $(HANDOFF)/logs
	set -o pipefail; TOP_VIEW_CORNER=$(1) TOP_VIEW_DB=$(BUILD)/top/6_final.odb TOP_VIEW_DIR=$(HANDOFF) \
	TILE_VIEWS=$(BUILD)/tile/views openroad -no_init -no_splash -threads $(THREADS) -exit flow/top/views.tcl \
	2>&1 | tee $(HANDOFF)/logs/views_$(1).log
endef

$(HANDOFF)/rxeq_top_ss.lib $(HANDOFF)/rxeq_top.lef &: $(BUILD)/top/6_final.odb $(HANDOFF)/rxeq_top.spef \
	$(BUILD)/tile/views/rxeq_tile_ss.lib $(TOP_VIEW_STAMP)
	$(call top_view,ss)

$(HANDOFF)/rxeq_top_ff.lib: $(BUILD)/top/6_final.odb $(HANDOFF)/rxeq_top.spef \
	$(BUILD)/tile/views/rxeq_tile_ff.lib $(TOP_VIEW_STAMP)
	$(call top_view,ff)

$(HANDOFF)/rxeq_top_tt.lib: $(BUILD)/top/6_final.odb $(HANDOFF)/rxeq_top.spef \
	$(BUILD)/tile/views/rxeq_tile_tt.lib $(TOP_VIEW_STAMP)
	$(call top_view,tt)

# TILE
$(addprefix $(HANDOFF_TILE)/rxeq_tile,.lef $(HANDOFF_CORNERS:%=_%.lib)): $(HANDOFF_TILE)/%: $(BUILD)/tile/views/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/rxeq_tile.gds: $(BUILD)/tile/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_TILE)/rxeq_tile.,v spef): $(HANDOFF_TILE)/rxeq_tile.%: $(BUILD)/tile/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/tile/6_final.$* $@

# INTEGRATION FIGURES
# Clock insertion at the port registers, the pin table and the edge
# clearances of the final top, which the integration notes quote. One
# session a corner, each with that corner's parasitics alone. The slow one
# also writes the pin table.
INTEGRATION := $(HANDOFF)/integration

.PHONY: integration-figures
integration-figures: $(addprefix $(INTEGRATION)/,clock_ss.txt clock_ff.txt pins.txt)

define integration_session
	@mkdir -p $(INTEGRATION)/logs
	set -o pipefail; INTEGRATION_CORNER=$(1) INTEGRATION_DB=$(BUILD)/top/6_final.odb INTEGRATION_DIR=$(INTEGRATION) \
	openroad -no_init -no_splash -threads $(THREADS) -exit flow/top/integration_figures.tcl \
	2>&1 | tee $(INTEGRATION)/logs/figures_$(1).log
endef

$(INTEGRATION)/clock_ss.txt $(INTEGRATION)/pins.txt &: $(BUILD)/top/6_final.odb flow/top/integration_figures.tcl
	$(call integration_session,ss)

$(INTEGRATION)/clock_ff.txt: $(BUILD)/top/6_final.odb flow/top/integration_figures.tcl
	$(call integration_session,ff)

# RELEASE VIEWS
# The tile's abstract and its SS and FF Liberty are committed in views/, as
# integration reads them first. The tile's sign-off holds them to the views
# just built ([[rebuilt]] in signoff/rxeq_tile.toml).
RELEASE_VIEWS := rxeq_tile.lef rxeq_tile_ss.lib rxeq_tile_ff.lib

.PHONY: release-views
release-views: $(addprefix $(HANDOFF_TILE)/,$(RELEASE_VIEWS))
	@mkdir -p views
	cp $^ views/
