# The lambda table keeps its entries through a reset
s/^\( *\)lambda_q\[e\] <= '0;$/\1;/
