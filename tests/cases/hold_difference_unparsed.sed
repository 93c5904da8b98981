# deliberate test bug: the first endpoint slack of the run is no number
0,/^slack\tmin\t/s/^\(slack\tmin\t[a-z ]*\t[01]\t\)[-0-9.]*/\1n\/a/
