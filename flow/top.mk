TOP_WORK = build/tex_top
TOP_CORES ?= 4
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES)
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/tex_top/base

.PHONY: top-synth top-early top-floorplan top-place top-image top-clean

# synthesis reads the partition's typical view, so the partition is placed and abstracted first
top-synth: abstract-stripe
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/tex_top.synth.v

# constraints and budgets on the synthesized netlist, as CI judges them
top-early: top-synth
	signoff run signoff/tex_top.toml --early $(TOP_WORK)/tex_top.synth.v

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/tex_top.placed.odb

top-image: top-place
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/top/layout_image.tcl RUN_LOG_NAME_STEM=layout_image run

top-clean:
	rm -rf $(TOP_WORK)
