# Own check behind the pending row osd_top:rtl: the grower holds two pairs of
# registers with the same reset and the same next state, which synthesis
# merges into one register each:
#   lookup_tag[0] and check_stage  (both load check_issue)
#   result_tag[0] and check_result (both load the stage before)
# The sign-off rtl check leaves the merged twin result_tag[0] without a
# partner. This script proves by temporal induction on the grower's RTL, from
# the state that reset leaves, that each pair holds equal values in every
# cycle, so the merge keeps the function.
#
# Run: yosys -c scripts/merge_proof.tcl, with
#   MERGE_RTL  the RTL files (the grower and what it instantiates)
#   MERGE_TOP  the module (osd_grower)
# A failed or undecided proof ends Yosys with an error.
yosys -import
# The clock gate cell stays a black box, so gated clocks are free inputs.
read_slang --top $::env(MERGE_TOP) --blackboxed-module ICGx1_ASAP7_75t_L {*}$::env(MERGE_RTL)
hierarchy -check -top $::env(MERGE_TOP)
yosys proc
flatten
opt_clean
# The proof counts one clock edge a step, which holds for these registers
# only if all four are clocked by the grower's clk port itself. Stop unless
# the four flops that drive the named wires hang on clk, and on no latch.
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr
set pairs {w:check_stage w:check_result w:lookup_tag w:result_tag}
select -assert-count 4 {*}$pairs %ci1:+\[Q\] t:\$dff %i
select -assert-count 4 {*}$pairs %ci1:+\[Q\] t:\$dff %i w:clk %co1:+\[CLK\] t:\$dff %i %i
# The gated clocks only clock other registers, which the proof counts at
# every step: their contents stay free, which is weaker than the design.
delete t:ICGx1_ASAP7_75t_L
async2sync
sat -tempinduct -maxsteps 8 -set-init-zero \
  -prove {result_tag[0]} check_result -prove {lookup_tag[0]} check_stage \
  -verify $::env(MERGE_TOP)
puts "merge-proof: induction proved result_tag\[0\] == check_result and lookup_tag\[0\] == check_stage"
