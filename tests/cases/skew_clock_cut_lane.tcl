# Bad lane clock: the clk_lane port cut from its tree

set net [[[ord::get_db_block] findBTerm clk_lane] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    puts "cut [[$iterm getInst] getName] from clk_lane"
  }
}
