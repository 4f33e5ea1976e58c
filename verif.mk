# ============================================================================
# verif.mk : bench vectors and the four-state reset simulation
# ============================================================================

IVERILOG ?= iverilog
VVP      ?= vvp

FOURSTATE_DIR := build/fourstate
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_SEQ_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

.PHONY: vectors
vectors:
	$(PYTHON) model/gen_vectors.py

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

# Icarus cannot parse the RTL's named struct assignment patterns, so it runs
# on a generic-gate netlist that Yosys writes without any reset or initial
# value added. The read takes about 55 minutes and 13 GB, most of it in
# opt_expr and opt_clean over the per-instance modules.
$(FOURSTATE_DIR)/coburg_me.v: $(coburg_me_RTL) tb/models/fakeram_256x64.sv
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(FOURSTATE_DIR)/yosys.log -p " \
	  read_liberty -lib $(KIT_SEQ_LIB); \
	  read_verilog -sv -lib tb/models/fakeram_256x64.sv; \
	  read_slang --top coburg_me --keep-hierarchy --compat=vcs --ignore-assertions \
	    --blackboxed-module fakeram_256x64 $(coburg_me_RTL); \
	  hierarchy -check -top coburg_me; \
	  proc; opt -fast; memory; opt -fast; techmap; opt -fast; opt_clean; \
	  write_verilog -noattr $@"

$(FOURSTATE_DIR)/fourstate.vvp: $(FOURSTATE_DIR)/coburg_me.v tb/fourstate_tb.sv tb/models/fakeram_256x64.sv
	$(IVERILOG) -g2012 -s fourstate_tb -o $@ $< tb/models/fakeram_256x64.sv $(KIT_SEQ_MODEL) \
	  tb/fourstate_tb.sv 2> $(FOURSTATE_DIR)/iverilog.log || { cat $(FOURSTATE_DIR)/iverilog.log; exit 1; }

# The kit's clock gate model stays as it is, with the unused timing paths
# that Icarus reports as not supported
.PHONY: fourstate
fourstate: $(FOURSTATE_DIR)/fourstate.vvp tests/cases/fourstate.ctl.hex
	$(VVP) -n $< > $(FOURSTATE_DIR)/fourstate.log 2>&1; status=$$?; \
	  grep "^fourstate\|FOURSTATE" $(FOURSTATE_DIR)/fourstate.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/fourstate.log; then exit 1; fi
