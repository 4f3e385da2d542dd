TOP_WORK = build/tex_top
TOP_CORES ?= 4
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  STRIPE_VIEWS=$(CURDIR)/$(STRIPE_VIEWS) \
  NUM_CORES=$(TOP_CORES)
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/tex_top/base
TOP_ECO = $(TOP_ORFS) FLOW_VARIANT=eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/tex_top/eco
# the routed top before its post-route repair, laid out as sign-off reads a top
TOP_ROUTE = $(TOP_WORK)/route

.PHONY: top-synth top-early top-floorplan top-place top-image top-route top-eco-parasitics top-eco \
  top-finish top-abstract signoff-top handoff top-clean top-synth-flow top-place-flow top-finish-flow \
  top-gds

# The top's flow goes by dates and does not see from which stage of the partition its views come.
# When that stage changes, the views are made newer than the top's results.
$(STAMPS)/top-stripe-views.sha256: abstract-stripe
	@+$(STAMP) $@ -- STRIPE_VIEWS=$(STRIPE_VIEWS)
$(STAMPS)/top-stripe-views: $(STAMPS)/top-stripe-views.sha256
	touch -c $(STRIPE_VIEW_FILES) $(STRIPE_VIEWS)/6_final.gds
	touch $@

# synthesis reads the partition's typical view, so the partition is placed and abstracted first
top-synth-flow: $(STAMPS)/top-stripe-views sram-lefs
	$(TOP_ORFS) synth
top-synth: $(STAMPS)/top-synth
$(STAMPS)/top-synth.sha256: top-synth-flow
	@+$(STAMP) $@ $(TOP_RESULTS)/1_2_yosys.v
$(STAMPS)/top-synth: $(STAMPS)/top-synth.sha256 $(call force_if_missing,$(TOP_WORK)/tex_top.synth.v)
	cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/tex_top.synth.v
	touch $@

# constraints and budgets on the synthesized netlist, as CI judges them
top-early: top-synth
	signoff run signoff/tex_top.toml -D stripe=$(STRIPE_VIEWS) --early $(TOP_WORK)/tex_top.synth.v

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place-flow: top-floorplan
	$(TOP_ORFS) place
top-place: $(STAMPS)/top-place
$(STAMPS)/top-place.sha256: top-place-flow
	@+$(STAMP) $@ $(TOP_RESULTS)/3_place.odb
$(STAMPS)/top-place: $(STAMPS)/top-place.sha256 $(call force_if_missing,$(TOP_WORK)/tex_top.placed.odb)
	cp -p $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/tex_top.placed.odb
	touch $@

# as for the partition, the GDS is merged only when the final DEF or the partition's views change
TOP_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/tex_top/base
top-finish-flow: top-place
	$(TOP_ORFS) $(addprefix $(CURDIR)/,$(TOP_LOGS)/6_report.log $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc)
top-gds: $(STAMPS)/top-gds
$(STAMPS)/top-gds.sha256: top-finish-flow
	@+$(STAMP) $@ $(TOP_RESULTS)/6_final.def $(STRIPE_VIEW_FILES) $(wildcard $(STRIPE_VIEWS)/6_final.gds) \
	  -- STRIPE_VIEWS=$(STRIPE_VIEWS) $(TOOL_SETTINGS)
$(STAMPS)/top-gds: $(STAMPS)/top-gds.sha256 $(call force_if_missing,$(TOP_RESULTS)/6_final.gds)
	$(TOP_ORFS) do-gds
	touch $@

top-route: $(STAMPS)/top-route
$(STAMPS)/top-route.sha256: top-gds
	@+$(STAMP) $@ $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds
$(STAMPS)/top-route: $(STAMPS)/top-route.sha256 \
  $(call force_if_missing,$(TOP_ROUTE)/tex_top.final.odb $(TOP_ROUTE)/tex_top.final.gds)
	mkdir -p $(TOP_ROUTE)
	cp -p $(TOP_RESULTS)/6_final.odb $(TOP_ROUTE)/tex_top.final.odb
	cp -p $(TOP_RESULTS)/6_final.gds $(TOP_ROUTE)/tex_top.final.gds
	cp -p $(TOP_WORK)/tex_top.synth.v $(TOP_ROUTE)/tex_top.synth.v
	touch $@

# Post-route repair on sign-off's parasitics of the routed top, as the variant eco. Sign-off's
# extraction is run alone here, in a folder of its own.
TOP_ECO_PARASITICS = $(TOP_WORK)/eco_parasitics
top-eco-parasitics: $(STAMPS)/top-eco-parasitics
$(STAMPS)/top-eco-parasitics.sha256: top-route
	@+$(STAMP) $@ signoff/tex_top.toml signoff/tex_top.limits.toml design.json \
	  $(addprefix $(TOP_ROUTE)/tex_top,.final.odb .final.gds .synth.v) $(STRIPE_VIEW_FILES) \
	  -- STRIPE_VIEWS=$(STRIPE_VIEWS) $(TOOL_SETTINGS)
$(STAMPS)/top-eco-parasitics: $(STAMPS)/top-eco-parasitics.sha256
	$(SIGNOFF) signoff/tex_top.toml -D top=$(TOP_ROUTE) -D stripe=$(STRIPE_VIEWS) \
	  --only parasitics --out $(TOP_ECO_PARASITICS)
	touch $@

TOP_ECO_PRODUCTS = $(addprefix $(TOP_ECO_RESULTS)/,6_final.odb 6_final.sdc 6_final.v 6_final.spef 6_final.gds)
top-eco: $(STAMPS)/top-eco
$(STAMPS)/top-eco.sha256: top-eco-parasitics
	@+$(STAMP) $@ flow/top/eco.tcl flow/top/fence_inputs.tcl flow/top/clock_balance.tcl flow/pre_detail_route.tcl \
	  flow/netlist.tcl flow/top/config.mk flow/top/layer_rc.tcl flow/corner_rc.tcl flow/top/fastroute.tcl $(wildcard constraints/tex_top/*.sdc) \
	  $(TOP_RESULTS)/6_final.odb $(STAMPS)/top-eco-parasitics.sha256 \
	  -- STRIPE_VIEWS=$(STRIPE_VIEWS) $(TOOL_SETTINGS)
$(STAMPS)/top-eco: $(STAMPS)/top-eco.sha256 $(call force_if_missing,$(TOP_ECO_PRODUCTS))
	$(TOP_ECO) CORNERS="slow typ fast" TEX_ECO_SOURCE=base \
	  TEX_SIGNOFF_PARASITICS=$(CURDIR)/$(TOP_ECO_PARASITICS)/parasitics \
	  RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_eco run
	cp -p $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO) SKIP_REPORT_METRICS=1 do-6_report do-gds
	touch $@

top-finish: $(STAMPS)/top-finish
$(STAMPS)/top-finish.sha256: top-eco
	@+$(STAMP) $@ $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds
$(STAMPS)/top-finish: $(STAMPS)/top-finish.sha256 \
  $(call force_if_missing,$(TOP_WORK)/tex_top.final.odb $(TOP_WORK)/tex_top.final.gds)
	cp -p $(TOP_ECO_RESULTS)/6_final.odb $(TOP_WORK)/tex_top.final.odb
	cp -p $(TOP_ECO_RESULTS)/6_final.gds $(TOP_WORK)/tex_top.final.gds
	touch $@

# the block's own timing views
TOP_VIEW_FILES = $(addprefix $(TOP_ECO_RESULTS)/,tex_top.lef tex_top_slow.lib tex_top_typ.lib \
  tex_top_fast.lib)
top-abstract: $(STAMPS)/top-abstract
$(STAMPS)/top-abstract.sha256: top-finish
	@+$(STAMP) $@ flow/abstract.tcl flow/corner_rc.tcl flow/top/config.mk flow/top/layer_rc.tcl flow/top/lef_antenna.py \
	  tests/lef_antenna.py $(addprefix $(TOP_ECO_RESULTS)/6_final,.odb .sdc .spef) $(STRIPE_VIEW_FILES) \
	  -- STRIPE_VIEWS=$(STRIPE_VIEWS) $(TOOL_SETTINGS)
$(STAMPS)/top-abstract: $(STAMPS)/top-abstract.sha256 $(call force_if_missing,$(TOP_VIEW_FILES))
	$(call abstract_views,$(TOP_ECO),6_final)
	$(TOP_ECO) RUN_SCRIPT=$(CURDIR)/flow/top/lef_antenna.py RUN_LOG_NAME_STEM=lef_antenna run
	tests/lef_antenna.py $(TOP_ECO_RESULTS)/tex_top.lef $(TOP_ECO_RESULTS)/6_final.def \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  $(STRIPE_VIEWS)/tex_stripe.lef
	touch $@

signoff-top: top-finish
	$(SIGNOFF) $(SIGNOFF_ARGS) signoff/tex_top.toml -D stripe=$(STRIPE_VIEWS)

# hand-off views of the block: layout, abstract, timing views, netlist, parasitics and one SDC
# for each mode, and the partition's views that the top was built and signed off with
HANDOFF = build/handoff
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/tex_top,.gds .v .lef _slow.lib _typ.lib _fast.lib \
  _slow.spef _typ.spef _fast.spef) $(addprefix $(HANDOFF)/tex_stripe,.gds .v .lef _slow.lib _typ.lib \
  _fast.lib)
HANDOFF_SDC = $(addprefix $(HANDOFF)/tex_top_,func.sdc shift.sdc mbist.sdc)
TOP_SPEF = $(foreach corner,slow typ fast,build/signoff/tex_top/parasitics/$(corner)_*.spef)
# HANDOFF_RUN names the run in the views' manifest, with the commit and each file's checksum
handoff: $(STAMPS)/handoff-views $(STAMPS)/handoff-sdc
	scripts/handoff_manifest.sh $(HANDOFF) "$(HANDOFF_RUN)"

$(STAMPS)/handoff-views.sha256: top-abstract
	@+$(STAMP) $@ $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_final.v $(TOP_VIEW_FILES) $(TOP_SPEF) \
	  $(STRIPE_VIEW_FILES) $(STRIPE_VIEWS)/6_final.gds $(STRIPE_VIEWS)/6_final.v
$(STAMPS)/handoff-views: $(STAMPS)/handoff-views.sha256 $(call force_if_missing,$(HANDOFF_VIEWS))
	mkdir -p $(HANDOFF)
	cp -p $(TOP_ECO_RESULTS)/6_final.gds $(HANDOFF)/tex_top.gds
	cp -p $(TOP_ECO_RESULTS)/6_final.v $(HANDOFF)/tex_top.v
	cp -p $(TOP_VIEW_FILES) $(HANDOFF)/
	for corner in slow typ fast; do \
	  cp -p build/signoff/tex_top/parasitics/$${corner}_*.spef $(HANDOFF)/tex_top_$$corner.spef || exit 1; \
	done
	cp -p $(STRIPE_VIEW_FILES) $(HANDOFF)/
	cp -p $(STRIPE_VIEWS)/6_final.gds $(HANDOFF)/tex_stripe.gds
	cp -p $(STRIPE_VIEWS)/6_final.v $(HANDOFF)/tex_stripe.v
	touch $@

$(STAMPS)/handoff-sdc.sha256: top-finish
	@+$(STAMP) $@ flow/handoff_sdc.tcl flow/top/config.mk $(wildcard constraints/tex_top/*.sdc) \
	  $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.spef $(STRIPE_VIEW_FILES) \
	  -- STRIPE_VIEWS=$(STRIPE_VIEWS) $(TOOL_SETTINGS)
$(STAMPS)/handoff-sdc: $(STAMPS)/handoff-sdc.sha256 $(call force_if_missing,$(HANDOFF_SDC))
	mkdir -p $(HANDOFF)
	for mode in func shift mbist; do \
	  $(TOP_ECO) TEX_MODE=$$mode TEX_HANDOFF=$(CURDIR)/$(HANDOFF) \
	    RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$$mode run || exit 1; \
	done
	touch $@

# The top's floorplan targets on its placed database, or on CHECK_ODB without building it
.PHONY: top-floorplan-check
top-floorplan-check: $(if $(CHECK_ODB),,top-place)
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan_top.tcl RUN_LOG_NAME_STEM=check_floorplan run

top-image: top-place
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/top/layout_image.tcl RUN_LOG_NAME_STEM=layout_image run

top-clean:
	rm -rf $(TOP_WORK)
