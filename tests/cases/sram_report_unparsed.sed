# deliberate test bug: the first endpoint slack of the run is no number
0,/^slack\t/s/^\(slack\t[a-z]*\t[a-z ]*\t[01]\t\)[-0-9.]*/\1n\/a/
