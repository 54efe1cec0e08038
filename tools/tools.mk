# Team tools

# thread counts
SYNTH_THREADS = 8
PNR_THREADS = 4
EQUIV_THREADS = 8

# synthesis
# The run record turns a failed SDC command into a failed run.
SYNTH = gatesyn
SYNTH_VERSION = $(SYNTH) --version
SYNTH_RUN = $(SYNTH) --run-record $(@D)/run.json tools/synth.tcl

# lint of one top
# The simulation models of the clock gate cell, the tie cells and the SRAMs stand as trusted
# declarations.
LINT_MODELS = tb/models/ICGx1_ASAP7_75t_L.sv tb/models/TIEHIx1_ASAP7_75t_L.sv tb/models/TIELOx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x28.sv
LINT = $(SYNTH) lint --rules chip $(addprefix --ours ,$(LINT_MODELS)) --top $(1)

# place and route, simulation
PNR = laypnr
PNR_VERSION = $(PNR) --version
PNR_HOOK = tools/pnr_hook.tcl
PNR_CLOCK_HOOK = tools/clock_hook.tcl
SIM = poppy
SIM_VERSION = $(SIM) --version

# simulation of one top from a file list: RTL in four states, netlists with cell models
SIM_FOUR_STATE = $(SIM) sim --top $(1) -f $(2)
SIM_GATES = $(SIM) sim -nospecify --top $(1) -f $(2)

# equivalence
EQUIV = eqcheck
EQUIV_VERSION = $(EQUIV) --version
EQUIV_REFERENCE = $(SYNTH) ref

include tools/equivalence.mk
