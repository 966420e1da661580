# Netlist for the scan shift simulation, written from a flow database
read_db $::env(SCAN_SHIFT_DB)
set block [ord::get_db_block]

# The scan_en fanout tree names each buffer after the net that it drives.
# Verilog keeps nets and instances in one name space, so Icarus rejects such a
# netlist. We rename those nets in this session only, never in the database.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed after a clashing instance: $renamed"

write_verilog $::env(SCAN_SHIFT_NETLIST)
