# a name in the constraints that matches nothing stops the run, because the timer only warns and times the design without that constraint
set ::unmatched_name_messages {349 351 353 354 355 356 357 359 361 363 366}

if {[info commands ::sta::sta_warn_lenient] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} {
    if {[info exists ::reading_constraints] && $::reading_constraints && $id in $::unmatched_name_messages} {
      ::sta::sta_error $id $message
    }
    ::sta::sta_warn_lenient $id $message
  }

  rename ::read_sdc ::read_sdc_lenient
  proc ::read_sdc {args} {
    set ::reading_constraints 1
    try {
      uplevel 1 [list ::read_sdc_lenient {*}$args]
    } finally {
      set ::reading_constraints 0
    }
  }
}
