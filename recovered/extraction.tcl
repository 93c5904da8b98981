# Extraction for each corner

# Extract once and read the result for each corner
# The extraction rules have one corner, so each timing corner reads the
# same file, each on its own, as sign-off does.
proc extract_corners {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc report_hold_by_corner {} {
    foreach corner {slow fast} {
        puts "hold $corner: [format %.2f [worst_slack -min -corner $corner]] ps"
    }
}
