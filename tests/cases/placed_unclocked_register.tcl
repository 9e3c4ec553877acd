# a placed layout with two clock pins taken off their nets onto undriven
# ones: a spare flop's, which check_placed.tcl must only count in its note,
# and a functional register's, on which it must fail

foreach name {CASE_DEF CASE_LEFS CASE_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

set spare [$block findInst spare_1_sdfrtp_1_1]
set register {}
foreach inst [$block getInsts] {
  if {[string match u_window.* [$inst getName]] && [$inst findITerm CLK] != "NULL"
      && [$inst findITerm GCLK] == "NULL"} {
    set register $inst
    break
  }
}
if {$spare == "NULL" || $register == {}} {
  error "no spare flop spare_1_sdfrtp_1_1 or u_window register"
}
foreach inst [list $spare $register] suffix {spare functional} {
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect [odb::dbNet_create $block case_undriven_$suffix]
  puts "case: [$inst getName]/CLK on the undriven net case_undriven_$suffix"
}
write_def $::env(CASE_OUT)
