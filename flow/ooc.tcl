yosys -import

set build $::env(BUILD)
set top $::env(TOP)

read_json $build/synth/$top.json

# I/O cells need their pins, which an out-of-context run does not have. They
# are cut out and the nets on their fabric side become ports of the unit.
select -set io_cells t:IDDRX1F t:ODDRX1F t:TRELLIS_IO t:DELAYF t:DELAYG t:EHXPLLL
select -set io_outputs @io_cells {%x:+[Q,Q0,Q1,O,Z,CFLAG,CLKOP,CLKOS,CLKOS2,CLKOS3,LOCK]} @io_cells %d
select -set io_inputs @io_cells {%x:+[D,D0,D1,I,T,A,LOADN,MOVE,DIRECTION,RST]} @io_cells %d
tee -o $build/io_cells.txt select -count @io_cells
expose -input @io_outputs
expose @io_inputs
delete @io_cells

# a register meant for an I/O cell is an ordinary flip-flop once its pad is gone
setattr -unset syn_useioff t:TRELLIS_FF
opt_clean
write_json $build/$top.json
