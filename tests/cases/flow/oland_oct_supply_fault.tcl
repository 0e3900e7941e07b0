# Deliberately broken supplies for the flow's checks. FAULT takes one tap cell's
# VDD pin off its net (pin), or removes every VDD strap on M7, the only path
# from the mesh to the engines (grid).
source flow/common/open.tcl
source flow/common/checks.tcl

switch $::env(FAULT) {
  pin {
    foreach inst [$block getInsts] {
      if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  grid {
    set m7 [[ord::get_db_tech] findLayer M7]
    foreach swire [[$block findNet VDD] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
          odb::dbSBox_destroy $wire
        }
      }
    }
  }
}
check_supplies
