OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

H := build/handoff
GROUP_DIR := build/channel_group
TOP_DIR := build/nabarlek_seq
CORNERS := ss tt ff
MODES := func shift

SDC_VIEWS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),_$(mode)_$(corner).sdc))
GROUP_VIEWS := $(addprefix $(H)/channel_group/channel_group,.lef .v .gds \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) $(SDC_VIEWS))
PHY_VIEWS := $(addprefix $(H)/serdes_phy/,$(notdir $(wildcard views/serdes_phy/serdes_phy.lef views/serdes_phy/serdes_phy_*.lib views/serdes_phy/serdes_phy.sv)) serdes_phy_tb_pkg.sv)
TOP_VIEWS := $(addprefix $(H)/nabarlek_seq/nabarlek_seq,.v .gds _flat.gds \
  $(foreach corner,$(CORNERS),_$(corner).spef) $(SDC_VIEWS))

.PHONY: all
.DELETE_ON_ERROR:

all: $(GROUP_VIEWS) $(PHY_VIEWS) $(TOP_VIEWS)
	@echo "hand-off views in $(H):"
	@cd $(H) && ls -l channel_group/* serdes_phy/* nabarlek_seq/* | awk '{printf "  %12d  %s\n", $$5, $$9}'

# COPIES
# The kit's extraction rules hold one corner, so each corner's SPEF is the same
# extraction under its corner's name.
define copy
	@mkdir -p $(dir $@)
	cp $< $@
endef

$(H)/channel_group/channel_group.lef: $(GROUP_DIR)/abstract/channel_group.lef ; $(copy)
$(H)/channel_group/channel_group_%.lib: $(GROUP_DIR)/abstract/channel_group_%.lib ; $(copy)
$(H)/channel_group/channel_group.v: $(GROUP_DIR)/6_final.v ; $(copy)
$(H)/channel_group/channel_group.gds: $(GROUP_DIR)/6_final.gds ; $(copy)
$(H)/channel_group/channel_group_%.spef: $(GROUP_DIR)/6_final.spef ; $(copy)
$(H)/serdes_phy/%: views/serdes_phy/% ; $(copy)

# The model takes its ready pattern and counters from the bench's package.
$(H)/serdes_phy/serdes_phy_tb_pkg.sv: tb/serdes_phy_tb_pkg.sv ; $(copy)
$(H)/nabarlek_seq/nabarlek_seq.v: $(TOP_DIR)/6_final.v ; $(copy)
$(H)/nabarlek_seq/nabarlek_seq_%.spef: $(TOP_DIR)/6_final.spef ; $(copy)

# CONSTRAINTS
# Each mode's SDC is read on the final layout and written back with every
# measured arrival and derived budget as a number or reference pin, one mode
# and one corner a session (channel_group_func_ss.sdc and so on), since the
# reference register and its arrival are the corner's own.
HANDOFF_SDC = LEVEL=$(1) BUILD_DIR=$(2) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
  OUT=$@ FLOW_HOME=$(FLOW_HOME) \
  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl > $(H)/logs/$(notdir $(basename $@)).log 2>&1 \
  || { tail -20 $(H)/logs/$(notdir $(basename $@)).log; exit 1; }

$(H)/channel_group/channel_group_%.sdc: $(GROUP_DIR)/6_final.odb $(GROUP_DIR)/6_final.spef $(wildcard constraints/channel_group*.sdc) flow/handoff_sdc.tcl
	@mkdir -p $(dir $@) $(H)/logs
	$(call HANDOFF_SDC,channel_group,$(GROUP_DIR))
	grep -h "^budget\|^reference" $(H)/logs/$(notdir $(basename $@)).log

$(H)/nabarlek_seq/nabarlek_seq_%.sdc: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(foreach corner,$(CORNERS),$(GROUP_DIR)/abstract/channel_group_$(corner).lib) $(wildcard constraints/nabarlek_seq*.sdc) flow/handoff_sdc.tcl
	@mkdir -p $(dir $@) $(H)/logs
	$(call HANDOFF_SDC,nabarlek_seq,$(TOP_DIR))
	grep -h "^reference" $(H)/logs/$(notdir $(basename $@)).log

# GDS
# The top alone keeps the partition as an empty cell, and the flat GDS has
# the partition's own layout merged into it. The cell and layer counts of the
# flat GDS are checked against both.
$(H)/nabarlek_seq/nabarlek_seq.gds $(H)/nabarlek_seq/nabarlek_seq_flat.gds &: $(TOP_DIR)/6_final.gds $(GROUP_DIR)/6_final.gds scripts/handoff_gds.py
	@mkdir -p $(dir $@) $(H)/logs
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py write $(TOP_DIR)/6_final.gds $(GROUP_DIR)/6_final.gds \
	  $(H)/nabarlek_seq/nabarlek_seq.gds $(H)/nabarlek_seq/nabarlek_seq_flat.gds > $(H)/logs/gds.log 2>&1; \
	  status=$$?; cat $(H)/logs/gds.log; exit $$status
