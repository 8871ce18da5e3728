# CLOCK SLEW
# Sign-off holds clock-pin slew to 60 ps at TT. The routed lanes6 tree had
# 9 flop pins at 60.9 ps, and its upper nets reached 127 ps at SS on
# placement parasitics, which also lengthens the insertion delay. Every clock
# buffer or inverter whose net shows more than COE_CLOCK_SLEW_PS at any sink
# (SS, placement parasitics) is upsized one step at a time, to BUFx24 at most.
# Needs the SDC read, clocks propagated and parasitics estimated.
proc coe_clock_upsize {limit_ps} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set steps {
    BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  }
  set total 0
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $steps $master]
      if {$index < 0 || $index == [llength $steps] - 1} {
        continue
      }
      set worst 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew > $worst} {
          set worst $slew
        }
      }
      if {$worst > $limit_ps} {
        set bigger [lindex $steps [expr {$index + 1}]]
        $inst swapMaster [$db findMaster $bigger]
        incr changed
        utl::info FLW 946 [format "%s %s -> %s (%.1f ps)" [$inst getName] $master $bigger $worst]
      }
    }
    incr total $changed
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }
  utl::info FLW 947 "$total clock buffer upsizes for a sink slew of $limit_ps ps."
}

# REGISTER TREE PADDING
# The tree builder pads the root of the free register tree with delay
# buffers so that it matches the clock-gate trees. Once the SRAM buffers are
# in, the free flops ended up to 24 ps later than the latest gated flop on
# the six-lane placement, with the latest sink setting the insertion delay.
# While the free flops' latest arrival exceeds the gated flops' by more than
# margin_ps, one delay buffer of that padding goes. Needs the SDC read,
# clocks propagated and parasitics estimated.
proc coe_clock_group_max {} {
  set block [ord::get_db_block]
  set free 0
  set gated 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
        continue
      }
      set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} {
        continue
      }
      set behind_gate 0
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set behind_gate 1
          break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
      if {$behind_gate} {
        set gated [expr {max($gated, $arrival)}]
      } else {
        set free [expr {max($free, $arrival)}]
      }
    }
  }
  return [list $free $gated]
}

proc coe_clock_unpad {margin_ps} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    lassign [coe_clock_group_max] free gated
    utl::info FLW 948 [format "Latest free flop %.1f ps, latest gated flop %.1f ps." $free $gated]
    if {$free - $gated <= $margin_ps} {
      break
    }
    # The last delay buffer ahead of the register tree's root buffer.
    set chain_end ""
    foreach inst [$block getInsts] {
      if {[string match clkbuf_regs_0_* [$inst getName]]} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
          set chain_end [$driver getInst]
        }
      }
    }
    if {$chain_end eq ""} {
      break
    }
    set input [[$chain_end findITerm A] getNet]
    set output [[$chain_end findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    utl::info FLW 949 "Delay buffer [$chain_end getName] taken out of the register tree's root."
    odb::dbInst_destroy $chain_end
    odb::dbNet_destroy $output
    incr removed
    estimate_parasitics -placement
  }
  return $removed
}
