# Tool commands

# synthesis, layout and equivalence
SYNTHESIS = gatesyn tools/synth.tcl
REFERENCE = gatesyn ref
LAYOUT = laypnr -exit -no_splash -threads $(NUM_CORES)
EQUIVALENCE = tools/equivalence.sh

# steps of the layout flow that only laypnr has, sourced by the stage scripts
LAYOUT_HOOKS = tools/layout_hooks.tcl
export LAYOUT_HOOKS

# pictures, by the open layout tool from DEF
VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(NUM_CORES)

# four-state simulation: file list, top module, seed
FOUR_STATE_SIM = tools/four_state_sim.sh

# versions for the README
tool-versions:
	@gatesyn --version
	@laypnr --version
	@eqcheck --version
	@poppy --version
	@openroad -version

.PHONY: tool-versions
