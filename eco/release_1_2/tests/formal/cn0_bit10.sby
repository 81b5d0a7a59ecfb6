[tasks]
stuck_low
stuck_high

[options]
mode prove
# The same bit stuck at 1 must fail, which shows that the proof sees the bit.
stuck_high: expect fail

[engines]
abc pdr

[script]
plugin -i slang
read_slang trk_cn0.sv
rename trk_cn0 trk_cn0_gold
read_slang trk_cn0.sv
rename trk_cn0 trk_cn0_mutant
read_verilog -sv -formal cn0_bit10_miter.sv
prep -top cn0_bit10_miter

# MUTATION
# Bit 10 of the adder that forms the estimate, at the 12 bits that the adder
# keeps after width reduction, as the mutant list names it.
wreduce trk_cn0_mutant
opt_clean trk_cn0_mutant
select -assert-count 1 trk_cn0_mutant/t:$add
rename -enumerate -pattern estimate_sum_% trk_cn0_mutant/t:$add
select -assert-count 1 trk_cn0_mutant/estimate_sum_0 r:Y_WIDTH=12 %i
stuck_low: mutate -mode const0 -module trk_cn0_mutant -cell estimate_sum_0 -port Y -portbit 10
stuck_high: mutate -mode const1 -module trk_cn0_mutant -cell estimate_sum_0 -port Y -portbit 10
flatten
opt_clean

[files]
trk_cn0.sv rtl/trk_cn0.sv
cn0_bit10_miter.sv tests/formal/cn0_bit10_miter.sv
