read_db $::env(GIM_CLOCK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# twelve stages take the register far past the skew limit at FF, wherever it
# sits in the tree
set stages 12

# an hclk register, found by walking its clock back to the hclk root gate
proc reaches_hclk {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match {u_clkgen[./]*u_hclk_gate*} [$driver getName]]} {
      return 1
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
set victim NULL
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm QN] eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[reaches_hclk [$clock getNet]]} {
    set victim $inst
    break
  }
}
if {$victim eq "NULL"} {
  error "clock_delay_branch: no hclk register found"
}

# a chain of slow buffers ahead of its clock pin
set master [$db findMaster BUFx2_ASAP7_75t_R]
set net [[$victim findITerm CLK] getNet]
[$victim findITerm CLK] disconnect
lassign [$victim getLocation] x y
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master "clock_delay_$stage"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_delay_net_$stage"]
  [$buffer findITerm Y] connect $net
}
[$victim findITerm CLK] connect $net
puts "clock_delay_branch: $stages buffers ahead of [$victim getName]/CLK"
write_db $::env(GIM_CASE_ODB)
