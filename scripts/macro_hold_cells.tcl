# Hold cells in front of each SRAM input pin: the delay cells and hold buffers
# that the pin's net reaches back through, by macro class, on the layout in DEF.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(DEF)

proc hold_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_dlygate* $master] || ([string match hold* [$inst getName]] && [string match sg13g2_buf_* $master])}]
}

set failed 0
foreach {class master} {HIST RM_IHPSG13_2P_512x32_c2_bm_bist PROF RM_IHPSG13_2P_256x32_c2_bm_bist} {
  set macros 0
  set pins 0
  set pins_with 0
  set delays 0
  set buffers 0
  set longest 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    incr macros
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      set tied 0
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal] && [string match sg13g2_tie* [[[$candidate getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
      incr pins
      set chain 0
      while {1} {
        set driver NULL
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "NULL" || ![hold_cell $driver]} {
          break
        }
        incr chain
        if {[string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
          incr delays
        } else {
          incr buffers
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$chain > 0} {
        incr pins_with
      }
      set longest [expr {max($longest, $chain)}]
    }
  }
  if {$macros != 4 || $pins == 0} {
    puts "HOLD CELLS $class: $macros macros, $pins driven input pins, expected four macros FAIL"
    set failed 1
    continue
  }
  puts "HOLD CELLS $class: $pins_with of $pins driven input pins behind hold cells, $delays delay cells and $buffers hold buffers, up to $longest in a chain"
}
exit $failed
