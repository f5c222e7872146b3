# Libraries, corners and parasitics common to every stage

source [file join [file dirname [info script]] settings.tcl]

# A block other than tcf_top names its top and a settings file of its own,
# whose settings replace those above (the Makefile's BLOCK).
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set top tcf_top
if {[info exists ::env(LAYOUT_TOP)] && $::env(LAYOUT_TOP) ne ""} {
    set top $::env(LAYOUT_TOP)
}

# Cells as sign-off takes them, from the platform. The SRAM views come from
# the kit, because the platform's copy of the 1P Liberty gives its outputs a
# limit of 6.4e-14 pF where the kit has 0.064 pF.
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $threads

# Corners
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$liberty_corner($corner).lib
    foreach macro [list $bank_master $buffer_master] {
        read_liberty -corner $corner $sram_views/lib/${macro}_$sram_corner($corner).lib
    }
}

# Physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro [list $bank_master $buffer_master] {
    read_lef $sram_views/lef/$macro.lef
}

# Tool options of a stage, kept with the tool's own make include
proc source_hook {stage} {
    if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$stage.tcl]} {
        uplevel #0 [list source $::env(LAYOUT_HOOKS)/$stage.tcl]
    }
}

proc load_stage {stage} {
    read_db $::build/$stage/$::top.odb
}

# Constraints
# Every query of the SDC must match, and the read is echoed into the log.
# A test can name another SDC in place of the mode's own.
proc read_constraints {mode {sdc ""}} {
    if {$sdc eq ""} {
        set sdc constraints/tcf_$mode.sdc
    }
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    if {[regexp -line {^.*not found.*$} $messages unmatched]} {
        error "$sdc names something the design lacks: $unmatched"
    }
}

# Every endpoint timed and every register clocked
proc check_timing_gaps {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock
    set gaps [utl::teeStringEnd]
    if {[string trim $gaps] ne ""} {
        error "timing is incomplete:\n$gaps"
    }
}

# Each SRAM must lie in the core, fixed, and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro [$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro [$inst getName] lies outside the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
}

# Supplies
# The grid check follows only shapes, so it passes a cell whose supply pin has
# no net. Every supply pin is looked at first for that reason.
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            switch [$iterm getSigType] {
                POWER { set supply VDD }
                GROUND { set supply VSS }
                default { continue }
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $supply} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected to $supply"
            }
        }
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# Parasitics
proc set_parasitics {} {
    source $::platform/setRC.tcl
    foreach {layer ohms} $::cut_resistance {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    source_hook parasitics
}

proc write_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/$::top.odb
    write_def $::build/$stage/$::top.def
}

# Scan twin of a flop master, such as sg13g2_sdfrbpq_1 for sg13g2_dfrbpq_1
proc scan_twin {master} {
    set name [$master getName]
    if {![regsub {^sg13g2_df} $name sg13g2_sdf twin_name]} {
        return ""
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}
