# NET NAMES
# cts_post.tcl names each SRAM trunk net after its buffer, and a Verilog netlist cannot hold a net and an
# instance of one name (Yosys stops reading it). Such nets get a suffix before the final netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::info FLW 920 "$renamed nets renamed apart from instances"
