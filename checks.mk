# ============================================================================
# checks.mk : project sign-off checks beside the signoff command
# ============================================================================

BUILD ?= build
STAGE ?= final

THREADS  ?= 2
OPENROAD ?= openroad
STA      ?= sta
TCLSH    ?= tclsh

CHECK_LOGS := $(BUILD)/checks
CHECK_OR   := $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
CHECK_STA  := $(STA) -no_init -no_splash -exit -threads $(THREADS)

# Netlists by stage. Scan chains exist from the stitching stage on, so the
# placed level is simulated from its stitched netlist.
NETLIST_me_tile    ?= $(BUILD)/me_tile/$(STAGE).v
NETLIST_coburg_me  ?= $(BUILD)/coburg_me/$(STAGE).v
SCAN_STAGE         ?= $(if $(filter place,$(STAGE)),stitch,$(STAGE))
SCAN_me_tile       ?= $(BUILD)/me_tile/$(SCAN_STAGE).v
SCAN_coburg_me     ?= $(BUILD)/coburg_me/$(SCAN_STAGE).v
CHAINS_me_tile     ?= $(BUILD)/me_tile/chains.txt
CHAINS_coburg_me   ?= $(BUILD)/coburg_me/chains.txt

# Parasitics of level $(1) at corner $(2)
spef = $(BUILD)/$(1)/$(STAGE).$(2).spef

# Placed databases have no parasitics. The flat timing then runs without
# them and reports that as a failed item.
ALLOW_MISSING_PARASITICS ?= $(if $(filter place,$(STAGE)),1,0)

# Runs $(2) into log $(3) and passes only when the script ends with its
# all-passed line, so that a crash without a FAIL line still fails
define run_check
	@mkdir -p $(CHECK_LOGS)
	@echo "== $(1)"
	@$(2) > $(3) 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)" $(3); \
	if [ $$status -ne 0 ] || ! tail -1 $(3) | grep -q "all passed$$"; then \
	  echo "$(1) failed, log in $(3)"; exit 1; \
	fi
endef

# Runs $(2) on a damaged input and passes only when it fails on item $(4)
define expect_failure
	@mkdir -p $(CHECK_LOGS)
	@if $(2) > $(3) 2>&1; then \
	  echo "$(1) passed a damaged input"; exit 1; \
	elif grep -q "^FAIL $(4)" $(3); then \
	  echo "$(1) failed the damaged input as expected:"; grep "^FAIL" $(3); \
	else \
	  echo "$(1) failed the damaged input for another reason"; tail -20 $(3); exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

check-vt-%:
	$(call run_check,vt_mix $*,BLOCK=$* ODB=$(BUILD)/$*/$(STAGE).odb $(CHECK_OR) checks/vt_mix.tcl,$(CHECK_LOGS)/vt_mix_$*.log)

# ----------------------------------------------------------------------------
# Latency from SRAM read to tile input
# ----------------------------------------------------------------------------

.PHONY: check-latency
check-latency:
	$(call run_check,latency,TOP_NETLIST=$(NETLIST_coburg_me) TILE_NETLIST=$(NETLIST_me_tile) $(CHECK_OR) checks/latency.tcl,$(CHECK_LOGS)/latency.log)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

.PHONY: check-scan-me_tile check-scan-coburg_me
check-scan-me_tile:
	$(call run_check,scan_shift me_tile,BLOCK=me_tile NETLIST=$(SCAN_me_tile) CHAINS=$(CHAINS_me_tile) \
	  WORK=$(BUILD)/me_tile/scan_shift THREADS=$(THREADS) $(TCLSH) checks/scan_shift.tcl,$(CHECK_LOGS)/scan_shift_me_tile.log)

check-scan-coburg_me:
	$(call run_check,scan_shift coburg_me,BLOCK=coburg_me NETLIST=$(SCAN_coburg_me) CHAINS=$(CHAINS_coburg_me) \
	  TILE_NETLIST=$(SCAN_me_tile) TILE_CHAINS=$(CHAINS_me_tile) \
	  WORK=$(BUILD)/coburg_me/scan_shift THREADS=$(THREADS) $(TCLSH) checks/scan_shift.tcl,$(CHECK_LOGS)/scan_shift_coburg_me.log)

# ----------------------------------------------------------------------------
# Flat timing of the whole die
# ----------------------------------------------------------------------------

FLAT_RUNS := SS-func SS-shift FF-func FF-shift

.PHONY: check-flat
check-flat-%:
	$(call run_check,flat_timing $*,CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) \
	  TOP_NETLIST=$(NETLIST_coburg_me) TILE_NETLIST=$(NETLIST_me_tile) \
	  TOP_SPEF=$(call spef,coburg_me,$(word 1,$(subst -, ,$*))) TILE_SPEF=$(call spef,me_tile,$(word 1,$(subst -, ,$*))) \
	  ALLOW_MISSING_PARASITICS=$(ALLOW_MISSING_PARASITICS) $(CHECK_STA) checks/flat_timing.tcl,$(CHECK_LOGS)/flat_timing_$*.log)

# ----------------------------------------------------------------------------
# All project checks
# ----------------------------------------------------------------------------

OWN_CHECKS := check-vt-me_tile check-vt-coburg_me check-latency check-scan-me_tile check-scan-coburg_me \
  $(addprefix check-flat-,$(FLAT_RUNS))

# Every check runs even after a failure, one at a time, and the failures
# are listed at the end
.PHONY: signoff-own
signoff-own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f checks.mk $$check \
	    BUILD=$(BUILD) STAGE=$(STAGE) THREADS=$(THREADS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own failed:$$failed"; exit 1; fi; \
	echo "signoff-own: all passed"

# ----------------------------------------------------------------------------
# Each check on a damaged input
# ----------------------------------------------------------------------------

DAMAGED_BLOCK ?= me_tile

.PHONY: checks-damaged damaged-vt damaged-latency damaged-scan damaged-flat
checks-damaged: damaged-vt damaged-latency damaged-scan damaged-flat

# Every cell swapped to SLVT
damaged-vt:
	@ODB=$(BUILD)/$(DAMAGED_BLOCK)/$(STAGE).odb OUT=$(BUILD)/$(DAMAGED_BLOCK)/damaged_vt.odb \
	  $(CHECK_OR) checks/damage_vt.tcl > $(BUILD)/$(DAMAGED_BLOCK)/damaged_vt.log 2>&1
	$(call expect_failure,vt_mix,BLOCK=$(DAMAGED_BLOCK) ODB=$(BUILD)/$(DAMAGED_BLOCK)/damaged_vt.odb $(CHECK_OR) checks/vt_mix.tcl,$(CHECK_LOGS)/damaged_vt_mix.log,vt_slvt_share)

# Four more registers in front of one tile's bus input
damaged-latency:
	@TOP_NETLIST=$(NETLIST_coburg_me) TILE_LEF=$(BUILD)/me_tile/me_tile.lef OUT=$(BUILD)/coburg_me/damaged_latency.v \
	  $(CHECK_OR) checks/damage_latency.tcl > $(BUILD)/coburg_me/damaged_latency.log 2>&1
	$(call expect_failure,latency,TOP_NETLIST=$(BUILD)/coburg_me/damaged_latency.v TILE_NETLIST=$(NETLIST_me_tile) $(CHECK_OR) checks/latency.tcl,$(CHECK_LOGS)/damaged_latency.log,latency_max)

# One flop of chain 0 bypassed in the tile
damaged-scan:
	@BLOCK=me_tile NETLIST=$(SCAN_me_tile) OUT=$(BUILD)/me_tile/damaged_stitch.v \
	  $(CHECK_OR) checks/damage_scan.tcl > $(BUILD)/me_tile/damaged_stitch.log 2>&1
	$(call expect_failure,scan_shift,BLOCK=me_tile NETLIST=$(BUILD)/me_tile/damaged_stitch.v CHAINS=$(CHAINS_me_tile) \
	  WORK=$(BUILD)/me_tile/scan_shift_damaged THREADS=$(THREADS) $(TCLSH) checks/scan_shift.tcl,$(CHECK_LOGS)/damaged_scan_shift.log,chain_0)

# Tile parasitics with every tenth net dropped
damaged-flat:
	@BLOCK=me_tile ODB=$(BUILD)/me_tile/$(STAGE).odb OUT=$(BUILD)/me_tile/damaged.spef \
	  $(CHECK_OR) checks/damage_spef.tcl > $(BUILD)/me_tile/damaged_spef.log 2>&1
	$(call expect_failure,flat_timing,CORNER=SS MODE=func TOP_NETLIST=$(NETLIST_coburg_me) TILE_NETLIST=$(NETLIST_me_tile) \
	  TOP_SPEF=$(call spef,coburg_me,SS) TILE_SPEF=$(BUILD)/me_tile/damaged.spef ALLOW_MISSING_PARASITICS=0 \
	  $(CHECK_STA) checks/flat_timing.tcl,$(CHECK_LOGS)/damaged_flat_timing.log,parasitics_tiles)
