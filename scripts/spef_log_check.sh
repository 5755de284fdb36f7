#!/bin/sh
# Fails where an OpenROAD log shows SPEF names that timing could not find (STA-1648, STA-1650)
#
# Such a session timed the nets of those names without their wires (flow/spef_names.tcl). A missing or
# empty log fails too. Usage: spef_log_check.sh LOG...
status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "spef_log_check: FAIL, no log $log"
    status=1
    continue
  fi
  count=$(grep -c -E "STA-16(48|50)" "$log")
  if [ "$count" -gt 0 ]; then
    echo "spef_log_check: FAIL, $log has $count lines of SPEF names not found, the first:"
    grep -m2 -E "STA-16(48|50)" "$log" | cut -c1-200
    status=1
  else
    echo "spef_log_check: PASS, $log reads every SPEF name"
  fi
done
exit $status
