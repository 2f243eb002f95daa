# Speed grade
# A grade is the core clock's frequency in MHz: 1000 for the released grade and 1250 for the faster one. The flow
# takes it from the make variable GRADE, and sign-off from the vars of the grade's configuration, both as the
# environment variable GRADE. Without it the block is the 1000 MHz grade.
set grade_mhz [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : 1000}]
if {$grade_mhz ni {1000 1250}} {
  error "GRADE is $grade_mhz, and the block has the grades 1000 and 1250"
}

# Functional clock period in ps
set grade_period [expr {1000000 / $grade_mhz}]
