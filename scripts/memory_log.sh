#!/bin/bash
# Log the machine's memory in use (MemTotal less MemAvailable, in MB) every 20 s into a file, until killed
out=$1
printf 'time\tused_mb\n' > "$out"
while true; do
  awk -v t="$(date -u +%H:%M:%S)" '/^MemTotal/ {total = $2} /^MemAvailable/ {available = $2}
    END {printf "%s\t%d\n", t, (total - available) / 1024}' /proc/meminfo >> "$out"
  sleep 20
done
