proc read_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  }

  # the SRAMs have a typical view only, which the constraints derate
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

# Run 09's detailed route spent two hours on two spots of wide OA and AND gates beside large tree buffers and
# clock gates. One site each side of those masters spreads their pins; set before every legalization, since
# the padding is not kept in the database.
proc pad_dense_cells {} {
  set masters {}
  foreach name {OA33x2 OA22x2 AND4x1 OR4x1 OR3x1 AND5x1 OR5x1 OA222x2 BUFx24 ICGx4} {
    lappend masters ${name}_ASAP7_75t_*
  }
  set_placement_padding -masters $masters -left 1 -right 1
}
