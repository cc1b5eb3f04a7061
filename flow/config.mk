export DESIGN_NAME = dobby_txd
export DESIGN_NICKNAME = dobby_txd
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 938

# The stock adder map (FAx1, HAxp5) and RVT-first mapping leave paths of this
# clock far short after placement, so adders are left to ABC and LVT comes first.
# State machines keep their written encoding: recoded to one hot, the register
# port's core_state kept its conditional reset in the state table, and its
# all-zero code, which a flop can power up in, had no way out. Registers stay
# ahead of the tables and arrays that they address (-nordff), so that the
# sign-off command's equivalence proof finds them by name.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc -nofsm -nordff
export ASAP7_USE_VT = LVT RVT SLVT

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# the kit ships no layout of either macro
export GDS_ALLOW_EMPTY = fake.*
