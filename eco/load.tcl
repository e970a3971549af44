source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set_dont_use $::env(DONT_USE_CELLS)

# modes and corners
# func takes the corners of the libraries, and shift gets a scene for each of them
set_mode func
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set ::eco_scenes [concat $::env(CORNERS) [lmap corner $::env(CORNERS) {string cat shift_ $corner}]]

# parasitics
# they are read ahead of the constraints, because the port budgets take their reference register
# from the clock arrivals when the constraints are read
source $::env(PLATFORM_DIR)/setRC.tcl
foreach scene $::eco_scenes {
  read_spef -corner $scene $::env(ECO_SPEF)
}

# constraints
set ::clock_tree_built 1
read_sdc -mode func $::env(ECO_FUNC_SDC)
read_sdc -mode shift $::env(ECO_SHIFT_SDC)
set_mode func
