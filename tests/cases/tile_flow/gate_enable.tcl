# Bad input for the floorplan checks: a clock gate whose SE is off scan_en
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm SE]
        $iterm disconnect
        $iterm connect [odb::dbNet_create $block gate_test_enable]
        break
    }
}
