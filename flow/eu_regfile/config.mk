# eu_regfile synthesis in ORFS, with bank_pair as a black box

export PLATFORM = asap7
export DESIGN_NAME = eu_regfile
export DESIGN_NICKNAME = eu_regfile

# sources, as listed for sign-off, with a package copy for sizing runs
SYNTH_PACKAGE ?= rtl/eu_regfile_pkg.sv
export VERILOG_FILES = $(patsubst rtl/eu_regfile_pkg.sv,$(SYNTH_PACKAGE),\
  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
export SDC_FILE = constraints/eu_regfile_func.sdc
export SYNTH_HDL_FRONTEND = slang

# The partition is hardened on its own and placed eight times.
export SYNTH_BLACKBOXES = bank_pair

# The pickers' request rows stay one register per bank (synth_keep.tcl says why).
export SYNTH_CANONICALIZE_TCL = $(abspath flow/eu_regfile/synth_keep.tcl)

# SRAM macro, read for its Liberty only since every SRAM sits in a partition
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x34.lib

# libraries: slow corner, LVT first so flops, ties and clock buffers are LVT.
# SLVT is left out: with it ABC took 25.2% SLVT cells in bank_pair, over the
# 25% cap, and the slack it bought is small.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# The stock adder map brings FAx1 and HAxp5, and HAxp5 is a banned drive.
# Without it and without the generic abc pass, the liberty mapping sees the
# whole carry logic and times it against the real clock.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176
