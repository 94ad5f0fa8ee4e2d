# Copy with one base cell moved

read_db $::env(RESPIN_MOVED_FROM)
set block [ord::get_db_block]

# Move the first clamp flop one site to the east
set inst [$block findInst {clamp/pixel\[0\]_reg}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site}] $y
puts "moved [$inst getName] by $site database units"

write_def $::env(RESPIN_BAD_DEF)
