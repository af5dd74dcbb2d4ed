# SRAM read path structure

# Each read data output of each SRAM macro must drive register data inputs alone, with no cell between, so that
# every read is registered at once. The data outputs that the design leaves unread must drive nothing.
set def_file $::env(READ_PATH_DEF)
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef} {
  read_lef [file join $platform_dir lef $lef]
}
read_def $def_file
set block [ord::get_db_block]

# Put a buffer after one read data pin, where READ_PATH_BREAK asks for the failing case
if {[info exists ::env(READ_PATH_BREAK)] && $::env(READ_PATH_BREAK)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    set iterm [$inst findITerm {rd_out[0]}]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] read_path_break]
    set new_net [odb::dbNet_create $block read_path_break_net]
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
        $load connect $new_net
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    puts "read path: a buffer put after [$inst getName]/rd_out\[0\] for the failing case"
    break
  }
}

# Walk every macro's read data pins
set macros 0
set direct 0
set unread 0
set faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  incr macros
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      incr unread
      continue
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set master [[$load getInst] getMaster]
      set pin [[$load getMTerm] getName]
      if {![regexp {^(SDF|DFF)} [$master getName]] || $pin ne "D"} {
        incr faults
        if {$faults <= 20} {
          puts "read path: [$inst getName]/[[$iterm getMTerm] getName] drives [[$load getInst] getName]/$pin ([$master getName])"
        }
      } else {
        incr direct
      }
    }
  }
}
puts "read path: $macros macros, $direct read data pins straight into a register's D, $unread unread, $faults other loads"
if {$macros != 8 || $direct == 0 || $faults > 0} {
  puts "read path: FAIL"
  exit 1
}
puts "read path: PASS"
