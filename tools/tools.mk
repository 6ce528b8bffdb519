# synthesis
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# place and route, with OpenROAD's commands
PNR = laypnr

# simulation, four-state
SIM = poppy sim

# equivalence
EQUIV = eqcheck
EQUIV_RUN = tools/equiv.sh

# hooks sourced by the layout scripts at each stage
PNR_HOOKS = tools/hooks

# netlist simulation, four-state from X without timing
NETSIM_RUN = tools/netsim.sh
