# Simulator commands of the project's own checks

# four-state reset check of the RTL
FOUR_STATE = tools/four_state.sh
