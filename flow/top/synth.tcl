# kaolin_smu synthesis: the common script, with the banks as black boxes
yosys -import
read_liberty -lib $::env(BANK_VIEWS)/smu_bank_SS.lib
source flow/common/synth.tcl

# read_slang keeps the RTL's assertions as $check cells, which no netlist
# reader downstream takes, so they are removed and the netlist written again.
chformal -remove
opt_clean -purge
write_verilog -noexpr -noattr -nohex -nodec $::env(STAGE_OUTPUT)
