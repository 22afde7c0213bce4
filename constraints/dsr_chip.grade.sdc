# Speed grade: the PCLK period and its setup uncertainty
#
# The 100 MHz and 110 MHz grades of the die differ in these two figures alone
# (plan, "Speed grade: 110 MHz"); every other constraint is shared. The grade
# is named in MHz by the Tcl or environment variable DSR_GRADE, which sign-off
# sets in each mode and the build passes to synthesis and layout. The mode
# files of the PCLK modes source this file, so every mode takes the same
# figures. An unknown or missing grade stops the reading.
if {[info exists ::DSR_GRADE]} {
  set dsr_grade $::DSR_GRADE
} elseif {[info exists ::env(DSR_GRADE)]} {
  set dsr_grade $::env(DSR_GRADE)
} else {
  error "DSR_GRADE is not set: name the speed grade, 100 or 110"
}
switch -- $dsr_grade {
  100 {
    set pclk_period 10.0
    set pclk_setup_uncertainty 0.3
  }
  110 {
    # 3% of the period, as the grade's limits ask
    set pclk_period 9.0909
    set pclk_setup_uncertainty 0.2727
  }
  default {
    error "unknown speed grade '$dsr_grade': 100 or 110"
  }
}
