# deliberate test bug: the first hold buffer feeds an endpoint of no known kind, so it stays unclassified
2s/\t[A-Z_]*:\([^\t]*\)$/\tUNKNOWN:\1/
