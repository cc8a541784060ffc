# Layer parasitics

# Set the platform's values, then the fitted ones over them
# The platform file also sets M1, M8, M9, V7, V8 and the clock estimate,
# which the fit leaves alone.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl
