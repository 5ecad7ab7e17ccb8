# each flop becomes its scan twin of the same drive and flavour, with SE on scan_en and SI open until the stitch
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive flavour]} {
        set twin [$db findMaster SDF${edge}x${drive}_$flavour]
        set instance_name [$inst getName]
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $instance_name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        if {$status ne "NONE"} {
            $scan_flop setOrient $orient
            $scan_flop setLocation {*}$location
            $scan_flop setPlacementStatus $status
        }
        incr swapped
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match SDF* $name] && ![string match ICG* $name]} {
        error "$name ([$inst getName]) has no scan twin"
    }
}

# clock gates that synthesis inferred have their test enable tied low, which would stop shift
set rewired 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    set drivers [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { $iterm getInst } else { continue }
    }]
    if {[llength $drivers] != 1 || ![string match TIELO* [[[lindex $drivers 0] getMaster] getName]]} {
        error "test enable of [$inst getName] is on [$net getName], neither scan_en nor a tie-low"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    dict set ties [lindex $drivers 0] $net
    incr rewired
}
dict for {tie net} $ties {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "scan: $swapped flops swapped, $rewired clock gate test enables moved to scan_en"
