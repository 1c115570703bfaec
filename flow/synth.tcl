yosys -import

set build $::env(BUILD)
set top $::env(TOP)
set files [split [string trim [read [open rtl/files.f]]] "\n"]

read_slang --top $top {*}$files
hierarchy -check -top $top

# The lanes of a stream see the same words, and yosys would merge their identical registers into one
# that drives all seven lanes across the die. Each lane keeps its own, and so does each stream's copy of
# the pass settings and each bank group's copy of the store's write word. read_slang gives registers with
# an asynchronous reset as $aldff.
yosys proc
select -set kept_registers {c:*.lane.*} {c:*.streamer.*_setting} {c:*.store.group_write_word*} %u %u {t:$dff} {t:$dffe} {t:$adff} {t:$adffe} {t:$aldff} {t:$aldffe} %u %u %u %u %u %i
if {$top eq "knn_top"} {
  select -assert-min 1000 @kept_registers
}
setattr -set keep 1 @kept_registers
synth_ecp5 -nowidelut -top $top -json $build/$top.json
tee -o $build/utilization.txt stat
write_verilog -noattr $build/${top}_synth.v
