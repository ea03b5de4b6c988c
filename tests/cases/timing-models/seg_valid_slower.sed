# Bad input of the timing model check: seg_valid's clock-to-output 20 ps longer at the smallest load
/pin("seg_valid")/,/^    }$/{
  /cell_rise(/{
    n
    s/values("\([0-9]\.[0-9]\)[0-9]/values("\19/
  }
}
