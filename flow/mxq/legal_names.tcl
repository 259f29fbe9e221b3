# Names with a bus bracket that is not escaped, other than the ports' own nets, sourced into both
# sessions of the third ECO round (eco3_extract.tcl, eco3.tcl) right after the database is read.
# The first round names the buffer that it gives a bare input port, and that buffer's output net,
# after the port (l2_rsp_id[3]_input_buffer and l2_rsp_id[3]_buffered in mxq-final-7). The SPEF
# writer escapes such a name and its reader then finds no such instance or net, so the net went
# without parasitics in every session and the sign-off refused the SPEF. Each bracketed index
# becomes _index. No wire, pin or cell changes.
set legal_ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] { dict set legal_ports [$bterm getName] 1 }
set legal_renamed 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  set name [$object getName]
  if {![regexp {(^|[^\\])\[} $name] || [dict exists $legal_ports $name]} continue
  set legal [regsub -all {\[([0-9]+)\]} $name {_\1}]
  if {[regexp {(^|[^\\])\[} $legal] || ![$object rename $legal]} {
    utl::error FLW 904 "$name: no legal name, or $legal is taken"
  }
  utl::info FLW 905 "$name renamed $legal"
  incr legal_renamed
}
utl::info FLW 906 "$legal_renamed names with a bracket that is not escaped renamed"
