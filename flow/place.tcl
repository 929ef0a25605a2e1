# ------------------------------------------------------------------
# place.tcl: global placement, scan stitching, repair and legalization
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] pins.tcl]

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

# ==================================================================
# First placement and pins
# ==================================================================

global_placement -skip_io -density $place_density
place_edge_pins

# ==================================================================
# Scan chains
# ==================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# ==================================================================
# Global placement
# ==================================================================

global_placement -timing_driven -routability_driven -density $place_density

# ==================================================================
# Registers and buffers at their pins
# ==================================================================

# Moves an instance onto its port's pin, inside the core; the detailed
# placement below takes it to the nearest free site
proc move_to_pin {inst bterm} {
    global block
    set pin  [$bterm getBBox]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set x [expr {min(max([$pin xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$pin yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The ports that a net drives, directly or through up to depth buffers
# and inverters that timing-driven placement may have added, which are
# listed in ::port_chain. A chain's last flop also drives its scan
# output, which does not count.
proc driven_ports {net depth} {
    set ports {}
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            lappend ports $bterm
        }
    }
    if {$depth > 0} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
                continue
            }
            lappend ::port_chain $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set ports [concat $ports [driven_ports [$output getNet] [expr {$depth - 1}]]]
                }
            }
        }
    }
    return $ports
}

# Output registers named in pin_register_cells drive ports far from their
# unit's other cells and sit at their pins
set pin_registers 0
foreach inst [$block getInsts] {
    set match 0
    foreach pattern $pin_register_cells {
        if {[string match $pattern [$inst getName]]} {
            set match 1
        }
    }
    if {!$match} {
        continue
    }
    set ports {}
    set ::port_chain {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set ports [concat $ports [driven_ports [$iterm getNet] 4]]
        }
    }
    set port [expr {[llength $ports] == 1 ? [lindex $ports 0] : ""}]
    if {$port eq ""} {
        error "[$inst getName] of pin_register_cells drives no port of its own"
    }
    move_to_pin $inst $port
    foreach cell $::port_chain {
        move_to_pin $cell $port
    }
    incr pin_registers
}
puts "place: $pin_registers registers moved to their pins"

# Each first stage joins its second stage, which stays where placement
# put it beside the reset tree that it drives
foreach {first_pattern second_pattern} $synchronizer_stages {
    set stages {}
    foreach pattern [list $first_pattern $second_pattern] {
        set matches [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
        if {[llength $matches] != 1} {
            error "synchronizer stage $pattern matches [llength $matches] instances"
        }
        lappend stages [$block findInst [lindex $matches 0]]
    }
    lassign $stages first_stage second_stage
    $first_stage setLocation {*}[$second_stage getLocation]
    $first_stage setPlacementStatus PLACED
    puts "place: [$first_stage getName] joins [$second_stage getName]"
}

# Every signal port gets a buffer, and each buffer sits at its pin
estimate_parasitics -placement
buffer_ports
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [regexp {^(input|output)[0-9]+$} [$inst getName]]} {
            move_to_pin $inst $bterm
            incr port_buffers
        }
    }
}
puts "place: $port_buffers port buffers moved to their pins"

# The FFT port region is a fence, so the FFT ports' buffers join its
# group. Left out, legalization put them below the fence, 80 to 110 um
# from their pins.
set port_group [$block findGroup fft_port]
set fenced 0
foreach bterm [$block getBTerms] {
    if {![string match fft_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
            $port_group addInst $inst
            incr fenced
        }
    }
}
puts "place: $fenced FFT port buffers joined the FFT port region"

# ==================================================================
# Repair and legalization
# ==================================================================

estimate_parasitics -placement
set_max_transition $repair_max_slew_ns [current_design]
repair_design -max_wire_length $max_wire_length_um

detailed_placement
check_placement -verbose

# ==================================================================
# Supply connections
# ==================================================================

global_connect

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}
set supply [open $reports/place_supply.txt w]
puts $supply [format "open_supply_pins    %d" $open_pins]
close $supply

write_db      $results/place.odb
write_def     $results/place.def
write_verilog $results/place.v
