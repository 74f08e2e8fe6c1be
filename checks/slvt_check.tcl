# SLVT share of the standard cells on a routed database

set database $::env(SLVT_DB)
set limit $::env(SLVT_LIMIT)
if {![string is double -strict $limit] || $limit < 0} {
    puts "SLVT FAIL  limit '$limit' is not a percentage"
    exit 1
}
if {![file readable $database]} {
    puts "SLVT FAIL  no database at $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "SLVT FAIL  no block in $database"
    exit 1
}

# Count as report_figures does
# Fillers, spacers, well taps and macros are left out.
set cells 0
set fast 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {$type eq "CORE_SPACER" || [string match *FILLER* $name]} {
        continue
    }
    if {[$master isBlock] || $type eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr fast
    } elseif {![string match *_ASAP7_75t_L $name] && $name ni $unknown} {
        lappend unknown $name
    }
}

# A master of neither flavour means the count can't be trusted.
foreach name $unknown {
    puts "slvt: master of no known flavour: $name"
}
if {$cells == 0 || [llength $unknown] > 0} {
    puts "SLVT FAIL  cells counted $cells, masters of no known flavour [llength $unknown]"
    exit 1
}

set share [expr {100.0 * $fast / $cells}]
puts [format "slvt: %s: cells %d, SLVT %d, LVT %d, SLVT share %.2f%%, limit %s%%" \
    [file tail $database] $cells $fast [expr {$cells - $fast}] $share $limit]
if {100.0 * $fast > $limit * $cells} {
    puts "SLVT FAIL  SLVT share [format %.2f $share]% is above $limit%"
    exit 1
}
puts "SLVT PASS  SLVT share [format %.2f $share]% is at most $limit%"
