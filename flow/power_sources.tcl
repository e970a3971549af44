foreach lef $::env(SOURCES_LEFS) {
  read_lef $lef
}
read_def $::env(SOURCES_DEF)
source [file join [file dirname [info script]] bumps.tcl]

# feed points for [power] of a sign-off configuration; REGISTRATION gives the bump grid's offset
# "dx dy" in um (default "0 0", A0's registration)
set registration {0 0}
if {[info exists ::env(REGISTRATION)] && $::env(REGISTRATION) ne ""} {
  set registration $::env(REGISTRATION)
}
foreach rail {VDD VSS} {
  lassign [bump_feed_points $rail {*}$registration] bumps points
  puts "# $rail: $bumps bumps feed straps at registration ($registration)"
  puts "sources.$rail = \[[join [lmap point $points {format {["M9", %.3f, %.3f]} {*}$point}] {, }]\]"
}
