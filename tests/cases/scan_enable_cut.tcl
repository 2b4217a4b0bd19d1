# expect: scan_en: FAIL, the tree reaches no scan flop
# The planned tree is held from repair, so the hold comes off before the cut.
set net [[$block findBTerm scan_en] getNet]
$net setDoNotTouch 0
foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
}
