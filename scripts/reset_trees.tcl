# ------------------------------------------------------------------
# reset_trees.tcl : reset trees and endpoint classes
# ------------------------------------------------------------------

# Sourced by the reset timing scripts after flow/settings.tcl

# The two resets, each with its port, synchronizer and home clock
set reset_domains {
  core    {port rst_n     sync u_control.u_core_reset_sync clock clk}
  control {port rst_cfg_n sync u_control.u_cfg_reset_sync  clock clk_cfg}
}

# ------------------------------------------------------------------
# Routed netlist at one corner
# ------------------------------------------------------------------

proc read_views {netlist corner} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::sram_lefs {
    read_lef $lef
  }
  define_corners $corner
  read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_[dict get $::corner_cells $corner].lib
  foreach master $::sram_masters {
    read_liberty -corner $corner $::sram_dir/lib/${master}_[dict get $::corner_srams $corner].lib
  }
  read_verilog $netlist
  link_design $::design_top
}

# ------------------------------------------------------------------
# Clear roots
# ------------------------------------------------------------------

# The source of a net through buffers and inverters: port:NAME, tie-hi,
# tie-lo, undriven or pin:INSTANCE/PIN of the first other cell, after
# "inverted " when an odd number of inverters lies between. The router's
# repair rebuffers the reset trees with pairs of inverters.
proc net_source {net} {
  set name [$net getName]
  if {[info exists ::net_sources($name)]} {
    return $::net_sources($name)
  }
  set source undriven
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source port:[$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set instance [$iterm getInst]
    set master [[$instance getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set source [net_source [[$instance findITerm A] getNet]]
    } elseif {[string match sg13g2_inv_* $master]} {
      set source [net_source [[$instance findITerm A] getNet]]
      if {[string match "inverted *" $source]} {
        set source [string range $source 9 end]
      } else {
        set source "inverted $source"
      }
    } elseif {[string match sg13g2_tiehi* $master]} {
      set source tie-hi
    } elseif {[string match sg13g2_tielo* $master]} {
      set source tie-lo
    } else {
      set source pin:[$instance getName]/[[$iterm getMTerm] getName]
    }
  }
  set ::net_sources($name) $source
  return $source
}

# Fills clear_root(INSTANCE) for every cell with a RESET_B pin, and for
# each reset tree_root, tree_stage2 and tree_pins (its clear pins, by
# timer name). A clear pin whose net traces back through buffers and
# inverter pairs to the scan_mode mux after a synchronizer's stage2 is
# on that reset's tree.
proc find_reset_trees {} {
  global reset_domains clear_root tree_root tree_stage2 tree_pins
  array unset clear_root
  set block [ord::get_db_block]

  # Synchronizer stages and the cells with a clear
  set clear_cells {}
  dict for {reset domain} $reset_domains {
    set stages($reset) {}
  }
  foreach instance [$block getInsts] {
    set name [$instance getName]
    dict for {reset domain} $reset_domains {
      if {[string match "[dict get $domain sync].stage2*" $name]} {
        lappend stages($reset) $instance
      }
    }
    set clear [$instance findITerm RESET_B]
    if {$clear ne "NULL" && $clear ne ""} {
      lappend clear_cells $instance
    }
  }

  # Tree root: the scan_mode mux fed by stage2
  dict for {reset domain} $reset_domains {
    if {[llength $stages($reset)] != 1} {
      error "reset trees: [llength $stages($reset)] stage2 cells of [dict get $domain sync]"
    }
    set stage2 [lindex $stages($reset) 0]
    set roots {}
    set nets [list [[$stage2 findITerm Q] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set instance [$iterm getInst]
        set master [[$instance getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          lappend nets [[$instance findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
          set inverted [[$instance findITerm Y] getNet]
          foreach second [$inverted getITerms] {
            if {[$second getIoType] eq "INPUT" && [string match sg13g2_inv_* [[[$second getInst] getMaster] getName]]} {
              lappend nets [[[$second getInst] findITerm Y] getNet]
            }
          }
        } elseif {[string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] in {A0 A1}
                  && [net_source [[$instance findITerm S] getNet]] eq "port:scan_mode"} {
          lappend roots [$instance getName]/X
        }
      }
    }
    # Revision 4 keeps the removed view's multiplexer as a second copy of
    # the reset net for the other domain, so a tree may have two roots
    if {![llength $roots]} {
      error "reset trees: no scan_mode mux after [$stage2 getName]"
    }
    set tree_root($reset)   [lsort $roots]
    set tree_stage2($reset) [timer_name [$stage2 getName]]
    set tree_pins($reset)   {}
  }

  # Root of every clear pin
  foreach instance $clear_cells {
    set name [$instance getName]
    set source [net_source [[$instance findITerm RESET_B] getNet]]
    dict for {reset domain} $reset_domains {
      if {$source in [lmap root $tree_root($reset) {string cat pin: $root}]} {
        set source tree:$reset
        lappend tree_pins($reset) [timer_name $name]/RESET_B
      }
    }
    set clear_root($name) $source
  }
}

# Clear roots by count, one line each, with the other cells' pins
# summed by cell type
proc clear_inventory {} {
  set counts [dict create]
  foreach name [array names ::clear_root] {
    set root $::clear_root($name)
    if {[regexp {^(inverted )?pin:(.*)/(\w+)$} $root -> inverted instance pin]} {
      set master [[[[ord::get_db_block] findInst $instance] getMaster] getName]
      set root "${inverted}pin of $master/$pin"
    }
    dict incr counts $root
  }
  set lines {}
  foreach root [lsort [dict keys $counts]] {
    lappend lines [format "  %-60s %6d" $root [dict get $counts $root]]
  }
  return $lines
}

# ------------------------------------------------------------------
# Endpoint classes
# ------------------------------------------------------------------

# Class of an endpoint pin for a reset, or "" when the reset clears the
# endpoint's cell itself (through its tree or straight from its port)
proc endpoint_class {pin_name reset capture_clock} {
  global reset_domains clear_root
  set domain [dict get $reset_domains $reset]
  if {[string first / $pin_name] < 0} {
    return "output port"
  }
  set instance [escape_indices [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  set master [[[[ord::get_db_block] findInst $instance] getMaster] getName]
  if {[info exists clear_root($instance)]} {
    if {$clear_root($instance) in [list tree:$reset port:[dict get $domain port]]} {
      return ""
    }
  }
  if {[string match sg13g2_*lgcp_* $master]} {
    return "gate enable"
  }
  if {[string match RM_IHPSG13_* $master]} {
    return "macro pin"
  }
  if {[string match sg13g2_dll* $master]} {
    return "input latch"
  }
  if {$capture_clock ne [dict get $domain clock]} {
    return "other domain"
  }
  if {[info exists clear_root($instance)] && $clear_root($instance) eq "tie-hi"} {
    return "no clear"
  }
  return "other clear"
}

set endpoint_classes {"other domain" "no clear" "other clear" "gate enable" "macro pin" "input latch" "output port"}

# The database escapes the bus indices that the timer's names show bare
proc escape_indices {name} {
  string map {[ \\[ ] \\]} $name
}

proc timer_name {name} {
  string map {\\[ [ \\] ]} $name
}

# Pins by their timer names, looked up exactly
proc timer_pins {names} {
  set pins {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "reset trees: no pin $name"
    }
    lappend pins $pin
  }
  return $pins
}
