# Clock tree walk

namespace eval clock_walk {}

# Output pin that carries the clock on past a load, or NULL
# buffers is the pattern of the buffer and inverter masters to walk through.
proc clock_walk::next_pin {iterm buffers} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp $buffers $master]} {
    return [$inst findITerm Y]
  }
  if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    return [$inst findITerm GCLK]
  }
  return NULL
}

# Input pins on the tree from the clock port, as {net {iterm ...}}
# The nets come in the order that the walk reaches them.
proc clock_walk::loads {block buffers} {
  set queue [list [[$block findBTerm clk] getNet]]
  set seen [dict create]
  set result [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      dict lappend result $net $iterm
      set output [next_pin $iterm $buffers]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $result
}
