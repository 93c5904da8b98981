# Scan flop swap

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL" || [$scan_en_term getNet] eq "NULL"} {
    error "port scan_en is missing or unconnected"
}
set scan_en_net [$scan_en_term getNet]

# Replace plain flops by SDFH
# Both have only QN, so the logic keeps its polarity. The synchronizer
# flops stay plain and out of the chains.
set swapped 0
set excluded {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        continue
    }
    if {![regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
        continue
    }
    if {[regexp $::env(SCAN_EXCLUDE) [$inst getName]]} {
        lappend excluded [$inst getName]
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        error "flop [$inst getName] is a $master_name, which has no scan replacement"
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_en_net
    incr swapped
}

# Check the exclusions
puts "scan swap: $swapped flops replaced, [llength $excluded] kept plain"
foreach name $excluded {
    puts "  kept plain: $name"
}
if {[llength $excluded] != $::env(SCAN_EXCLUDE_COUNT)} {
    error "expected $::env(SCAN_EXCLUDE_COUNT) synchronizer flops, found [llength $excluded]"
}

# Tie the test enable of every clock gate to scan_en
# Synthesis ties SE of the gates that it infers to a constant 0, so the
# flops behind them would get no clock in shift. The gates written in the
# RTL already have scan_en.
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq $scan_en_net} {
        continue
    }
    $enable disconnect
    $enable connect $scan_en_net
    incr rewired
}
puts "scan swap: $rewired clock gates given scan_en as test enable"

# Remove tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads [expr {$loads + [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan swap: $removed unloaded tie cells removed"
