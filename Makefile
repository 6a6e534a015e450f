# ----------------------------------------------------------------------------
# Makefile  Sabang-RSD implementation flow
# ----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
CONFIG    ?= flow/config.mk
WORK      ?= build/flow
RTL       ?= $(sort $(wildcard rtl/*.sv))
NUM_CORES := 8

STAMPS    = $(WORK)/stamps
RESULTS   = $(WORK)/results/asap7/sabang_rsd/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(CONFIG)) \
       WORK_HOME=$(abspath $(WORK)) NUM_CORES=$(NUM_CORES)

FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,floorplan_size.tcl scan_swap.tcl pins.tcl \
                      macro_place.tcl blockages.tcl pdn.tcl pdn_mesh.tcl)
PLACE_SCRIPTS     = flow/scripts/clone.tcl flow/scripts/scan_stitch.tcl flow/scripts/supply_connect.tcl

.PHONY: all synth floorplan place check clean
all: place

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------
# A stage runs again when the content hash of its inputs differs from its
# stamp: the upstream stamp, its sections of the configuration and its files.
SECTION_AWK = { line[NR] = $$0 } \
  END { n = split(want, names, "|"); \
        for (i = 1; i <= NR; i++) { \
          if (line[i] ~ /^\# -+$$/ && line[i + 2] ~ /^\# -+$$/) { title = substr(line[i + 1], 3); i += 2; continue } \
          for (k = 1; k <= n; k++) if (title == names[k]) print line[i] } }

stage_hash = { $(if $(1),cat $(STAMPS)/$(1);) \
               for config in $(sort flow/config.mk $(CONFIG)); do awk -v want='$(2)' '$(SECTION_AWK)' $$config; done; \
               for file in $(3); do echo "$$file"; cat "$$file"; done; } | sha256sum | cut -c1-16

# $(1) stage, $(2) upstream stage, $(3) configuration sections, $(4) files,
# $(5) result that must exist, $(6) ORFS target that runs the stage. After
# synthesis the do- targets are used, which skip ORFS's own date checks, so
# that only the stamps decide what runs.
define run_stage
	@mkdir -p $(STAMPS)
	@hash=$$($(call stage_hash,$(2),$(3),$(4))); \
	if [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ] && [ -f $(RESULTS)/$(5) ]; then \
	  echo "$(1): inputs unchanged ($$hash)"; \
	else \
	  rm -f $(STAMPS)/$(1) && \
	  $(ORFS) clean_$(1) && $(ORFS) $(6) && \
	  echo "$$hash" > $(STAMPS)/$(1); \
	fi
endef

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
synth:
	$(call run_stage,synth,,Design|Synthesis,$(RTL) constraints/func.sdc,1_synth.odb,synth)

floorplan: synth
	$(call run_stage,floorplan,synth,Floorplan,$(FLOORPLAN_SCRIPTS),2_floorplan.odb,do-floorplan)

place: floorplan
	$(call run_stage,place,floorplan,Placement,$(PLACE_SCRIPTS),3_place.odb,do-place)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
SETTINGS = FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS

check: place
	$(ORFS) $(addprefix print-,$(SETTINGS)) > $(WORK)/flow_settings.txt
	RESULTS_DIR=$(abspath $(RESULTS)) FLOW_SETTINGS=$(abspath $(WORK)/flow_settings.txt) \
	  openroad -no_init -no_splash -exit flow/scripts/check_floorplan.tcl

clean:
	rm -rf $(WORK)

# ----------------------------------------------------------------------------
# Verification and continuous integration
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG = signoff/sabang_rsd.toml
PLACED         = $(RESULTS)/3_place.odb

.PHONY: ci bench mutants crosscheck early clones xprop

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

crosscheck:
	python3 model/crosscheck.py 4 7

xprop:
	bash checks/xprop.sh

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) --out build/signoff_early

clones: place
	DATABASE=$(abspath $(PLACED)) openroad -no_init -no_splash -exit checks/clone_loads.tcl

# Each step runs even after an earlier one failed; the summary line counts them.
CI_STEPS = mutants crosscheck xprop early check clones
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
