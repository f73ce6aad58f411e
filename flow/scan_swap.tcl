source flow/settings/common.tcl
source flow/settings/scan.tcl

load_stage $flow_dir/3_pdn.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# SWAP
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master -> plain flavor]} continue
    if {[lsearch -exact [lmap {from to} $scan_masters { set from }] $plain] < 0} {
        error "no scan twin for $master ([$inst getName])"
    }
    set keep 0
    foreach prefix $scan_keep_instances {
        if {[string match "$prefix.*" [$inst getName]] || [string match "$prefix/*" [$inst getName]]} {
            set keep 1
        }
    }
    if {$keep} {
        lappend kept [$inst getName]
        continue
    }
    # SDFH has two more pins than DFFHQN, so the flop is made anew under the same name and wired as before.
    set twin [$db findMaster "[dict get $scan_masters $plain]$flavor"]
    set name [$inst getName]
    set nets [lmap pin {QN CLK D} { [$inst findITerm $pin] getNet }]
    set flop [odb::dbInst_create $block $twin "${name}__scan"]
    odb::dbInst_destroy $inst
    $flop rename $name
    foreach pin {QN CLK D} net $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

# Anything else that stores a bit, clock gates aside, would be left out of the chains.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {![string match SDFH* [$master getName]] && [$inst getName] ni $kept} {
        error "[$inst getName] ([$master getName]) has no scan twin"
    }
}
if {[llength $kept] != 3 * [llength $scan_keep_instances]} {
    error "expected three synchronizer flops in each of $scan_keep_instances, found: $kept"
}

puts "SCAN swapped $swapped flops; kept [llength $kept] synchronizer flops: [join $kept {, }]"
report_design_area
save_stage 4_scan
