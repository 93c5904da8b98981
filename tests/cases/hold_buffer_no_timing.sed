# deliberate test bug: the worst hold without the buffers is missing from one session log
/timing removed worst hold/d
