# Libraries of one corner

set platform $::env(FLOW_PLATFORM)
set corner   $::env(VIEWS_CORNER)
set lib_dir  $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeram7_128x64}

# Read the cells of every threshold flavour
foreach vt {L SL R} {
    foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                       OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}

# Read the SRAM views
# They are typical only, so the same file serves every corner.
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}
