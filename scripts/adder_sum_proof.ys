# FP32 ADDER
read_slang rtl/atb_fp32_add.sv tb/atb_fp32_add_sum_checks.sv --top atb_fp32_add -G FRACTION_BITS=23
prep -top atb_fp32_add
flatten
chformal -lower
async2sync
sat -seq 1 -prove-asserts -verify -show-inputs

# BF16 ADDER
design -reset
read_slang rtl/atb_fp32_add.sv tb/atb_fp32_add_sum_checks.sv --top atb_fp32_add -G FRACTION_BITS=7
prep -top atb_fp32_add
flatten
chformal -lower
async2sync
sat -seq 1 -prove-asserts -verify -show-inputs
