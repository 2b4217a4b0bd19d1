# expect: scan_en: FAIL, the tree reaches no scan flop
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] { $iterm disconnect }
