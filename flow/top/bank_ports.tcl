# The bank's ports, for the estimate views
yosys -import
source flow/common/kit.tcl
foreach lib [concat [kit_libs SS LVT] [kit_macro_libs]] {
  read_liberty -lib $lib
}
read_slang --top smu_bank {*}$::env(RTL_FILES)
hierarchy -top smu_bank
write_json $::env(STAGE_OUTPUT)
