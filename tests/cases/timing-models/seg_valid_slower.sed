# Bad input of the timing model check: seg_valid's rising clock-to-output 20 ps longer at the
# constraints' load (the fifth load of each table, 0.020 pF outside the block) and a clock slew of 0
# (the first row), by adding 2 to the value's second decimal. A digit of 8 or 9 is left as it is, and
# the check's make step then stops on a model that the edit left unchanged.
/pin("seg_valid")/,/^    }$/{
  /cell_rise(/,/^        }$/{
    /^ *values("/{
      s/^\( *values("\([^,]*,\)\{4\}[0-9]*\.[0-9]\)0/\12/;t
      s/^\( *values("\([^,]*,\)\{4\}[0-9]*\.[0-9]\)1/\13/;t
      s/^\( *values("\([^,]*,\)\{4\}[0-9]*\.[0-9]\)2/\14/;t
      s/^\( *values("\([^,]*,\)\{4\}[0-9]*\.[0-9]\)3/\15/;t
      s/^\( *values("\([^,]*,\)\{4\}[0-9]*\.[0-9]\)4/\16/;t
      s/^\( *values("\([^,]*,\)\{4\}[0-9]*\.[0-9]\)5/\17/;t
      s/^\( *values("\([^,]*,\)\{4\}[0-9]*\.[0-9]\)6/\18/;t
      s/^\( *values("\([^,]*,\)\{4\}[0-9]*\.[0-9]\)7/\19/;t
    }
  }
}
