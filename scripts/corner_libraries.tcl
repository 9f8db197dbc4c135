# Liberty of one corner for sta sessions on the final netlists (scripts/flat_timing.tcl,
# scripts/scan_enable.tcl): the flow's own list for the three Vt flavours, and the SRAMs' typical
# view. A plain *SS* or *FF* pattern would also take the SRAM-Vt and multi-bit libraries, and a
# second SIMPLE RVT view at FF.
proc corner_libraries {flow_home corner} {
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  set corner_tag [string toupper $corner]
  set libraries {}
  foreach vt {L R SL} {
    foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
      lappend libraries $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner_tag}_nldm_$date$suffix
    }
  }
  lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib
  return $libraries
}
