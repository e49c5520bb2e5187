# NET NAMES
# A Verilog netlist cannot hold a net and an instance of one name (Yosys stops reading it), nor a net named
# like a port that it does not carry, which the netlist would merge with the port. cts_post.tcl names each
# SRAM trunk net after its buffer, and the ECO's scan-port buffers leave the old port net behind the
# buffer. Such nets get a suffix before the final netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {[$block findInst $name] ne "NULL" || ($port ne "NULL" && [$port getNet] ne $net)} {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::info FLW 920 "$renamed nets renamed apart from instances and ports"
