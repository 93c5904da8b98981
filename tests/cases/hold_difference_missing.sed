# deliberate test bug: one endpoint of the run is missing
/^slack\tmin\t.*\tu_level_merge\.lvl_first_q\$_DFFE_PP_\/D\t/d
