# Setup repair can string rebuffer cells in series on a side path (60 on a time base count bit)
# and then fail on it. Chains of at least min_length are removed by name, because remove_buffers
# with an empty list strips every buffer in the design. Shorter chains are long-wire repeaters
# and stay.
proc remove_rebuffer_chains {block min_length} {
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} { continue }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} { continue }
    set chain [list [$inst getName]]
    set current $inst
    while {1} {
      set loads [[[$current findITerm X] getNet] getITerms]
      set next {}
      foreach load $loads {
        if {[$load isInputSignal] && [string match rebuffer* [[$load getInst] getName]]} { set next [$load getInst] }
      }
      if {$next eq "" || [llength $loads] != 2} { break }
      lappend chain [$next getName]
      set current $next
    }
    if {[llength $chain] >= $min_length} { lappend chained {*}$chain }
  }
  puts "rebuffer cells removed from long chains: [llength $chained]"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
}
