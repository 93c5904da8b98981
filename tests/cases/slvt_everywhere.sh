#!/bin/bash
# deliberate test bug: every LVT cell of the routed DEF becomes SLVT, so the share check must fail
set -euo pipefail
sed -i "s/_ASAP7_75t_L /_ASAP7_75t_SL /" "${1:?name the DEF to change}"
