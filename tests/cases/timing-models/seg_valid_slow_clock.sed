# Bad input of the timing model check along the clock-slew axis: seg_valid's rising clock-to-output
# 20 ps longer at a clock slew of 0.4 ns (the fifth row of each table) and the constraints' load (the
# fifth load, 0.020 pF outside the block), by adding 2 to the value's second decimal. Rows at other
# clock slews keep their values, so the check passes at a clock slew of 0 and must fail at 0.3 ns,
# where the model interpolates between the rows of 0.2 and 0.4 ns. A digit of 8 or 9 is left as it
# is, and the check's make step then stops on a model that the edit left unchanged.
/pin("seg_valid")/,/^    }$/{
  /cell_rise(/,/^        }$/{
    /^ *values("/{
      n;n;n;n
      s/^\( *"\([^,]*,\)\{4\}[0-9]*\.[0-9]\)0/\12/;t
      s/^\( *"\([^,]*,\)\{4\}[0-9]*\.[0-9]\)1/\13/;t
      s/^\( *"\([^,]*,\)\{4\}[0-9]*\.[0-9]\)2/\14/;t
      s/^\( *"\([^,]*,\)\{4\}[0-9]*\.[0-9]\)3/\15/;t
      s/^\( *"\([^,]*,\)\{4\}[0-9]*\.[0-9]\)4/\16/;t
      s/^\( *"\([^,]*,\)\{4\}[0-9]*\.[0-9]\)5/\17/;t
      s/^\( *"\([^,]*,\)\{4\}[0-9]*\.[0-9]\)6/\18/;t
      s/^\( *"\([^,]*,\)\{4\}[0-9]*\.[0-9]\)7/\19/;t
    }
  }
}
