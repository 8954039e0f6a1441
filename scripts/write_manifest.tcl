set views $::env(VIEW_DIR)
set top $::env(TOP)

# COMMIT
# A working tree that differs from its commit, untracked files included, is marked dirty.
if {[catch {exec git rev-parse HEAD} commit]} {
    set commit "unknown (not a git checkout)"
} elseif {[exec git status --porcelain] ne ""} {
    append commit " (dirty: the working tree differs from this commit)"
}

# MANIFEST
puts "# $top hand-off views, $::env(VIEW_REVISION) revision"
puts "# run $::env(RUN)"
puts "# commit $commit"
puts "# written [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
cd $views
puts [exec md5sum {*}$argv]
