# ------------------------------------------------------------------------------
# gate_sim.mk            Simulator options for gate-level netlists
# ------------------------------------------------------------------------------

# Paths and timing checks of the cell models off, so that a netlist runs with
# zero delay from an unknown state
GATE_SIM_FLAGS := -nospecify
