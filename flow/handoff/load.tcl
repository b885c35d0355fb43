# Signed-off layout of one level

# Read the libraries of the session's corners
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set design [[ord::get_db_block] getName]
puts "handoff: $design read from $::env(HANDOFF_DEF)"

# Read the sign-off parasitics of each corner
# Sign-off names its corners SS, TT and FF where the flow says slow, typical and fast.
set signoff_corners {slow SS typical TT fast FF}
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_PARASITICS)/[dict get $::signoff_corners $corner].spef
  }
}
read_parasitics
