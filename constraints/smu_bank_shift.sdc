# smu_bank scan shift mode: the functional file at the 100 MHz shift clock

set scan_shift 1
source constraints/smu_bank.sdc
