# Cell summary of a synthesis count report

$3 == "cells" && !total { total = $1; area = $2; next }
$3 ~ /^(RM_|fca_)/ { macros += $1; macro_area += $2 }
$3 ~ /^sg13g2_buf_/ { buffers += $1 }
$3 ~ /^sg13g2_tie/ { ties += $1 }
$3 ~ /^sg13g2_(s?dfrbp|sdfbbp)/ { registers += $1 }
$3 ~ /gcp_1$/ { gates += $1 }
$3 ~ /^sg13g2_inv_/ { inverters += $1 }
END {
  printf "cells              %8d\n", total
  printf "macros and blocks  %8d\n", macros
  printf "buffers            %8d\n", buffers
  printf "tie cells          %8d\n", ties
  printf "logic cells        %8d\n", total - macros - buffers - ties
  printf "registers          %8d\n", registers
  printf "clock gates        %8d\n", gates
  printf "inverters          %8d\n", inverters
  printf "area (um2)         %12.1f\n", area
  printf "cell area (um2)    %12.1f\n", area - macro_area
}
