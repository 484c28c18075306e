# Single V1 cuts in the power grid's via stacks

# The grid's stacks from the M1 rails hold three V1 cuts under a 100 nm M2 landing that ends exactly
# 5 nm past the outer cuts, which the kit's deck counts as no end cap. The deck then wants 30 nm between
# their corners and any signal cut, a rule that the technology LEF lacks, so the router put signal cuts
# within 11 nm of the outer ones. Only the centre cut is kept, 41 nm inside the landing's ends.
set block [ord::get_db_block]
foreach via [$block getVias] {
    set layers [lmap shape [$via getBoxes] {[$shape getTechLayer] getName}]
    if {"V1" ni $layers || ![$via hasParams]} {
        continue
    }
    set params [$via getViaParams]
    set columns [$params getNumCutCols]
    $params setNumCutCols 1
    $via setViaParams $params
    puts "pdn single V1: [$via getName] from $columns cuts to 1"
}
