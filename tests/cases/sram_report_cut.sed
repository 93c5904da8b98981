# deliberate test bug: the session stopped before its last row
$d
