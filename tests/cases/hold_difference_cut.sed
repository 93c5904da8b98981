# deliberate test bug: the session lost the end of its last line
$s/,[^,]*,[^,]*$//
