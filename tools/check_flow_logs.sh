#!/bin/sh
status=0
hits=$(mktemp)

# FILES
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "missing: $file"
    status=1
  fi
done

# MESSAGES
# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies, as the router and the timer word them.
patterns='There (is|are) [0-9]+ unconstrained endpoints?
input ports? missing set_input_delay
output ports? missing set_output_delay
\[WARNING STA-[0-9]+\] .* not found
\[WARNING STA-[0-9]+\] .* does nothing
\[WARNING STA-9738\]
Illegal macro
\[ERROR (DPL|MPL)-[0-9]+\]
Unconnected supply pin
\[(WARNING|ERROR) (PDN|PSM)-[0-9]+\].*([Uu]nconnected|not connected|floating)'
echo "$patterns" | while read -r pattern; do
  grep -H -n -E "$pattern" "$@" 2>/dev/null
done > "$hits"

if [ -s "$hits" ]; then
  cat "$hits"
  status=1
fi
rm -f "$hits"
exit $status
