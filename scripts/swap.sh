#!/usr/bin/env bash
# Swap for detailed routing

set -euo pipefail

size_gb=${SWAP_GB:-40}
file=${SWAP_FILE:-/var/cache/swapfile}
swappiness=${SWAPPINESS:-100}
size_bytes=$((size_gb * 1024 * 1024 * 1024))

fail() {
  echo "swap: FAIL, $*" >&2
  exit 1
}

# Report active swap
# swapon lists a file one page short of its length, so 1 MB of slack is allowed.
active=$(swapon --show=NAME,TYPE,SIZE --bytes --noheadings)
total=$(echo "$active" | awk '{ sum += $3 } END { print sum + 0 }')
total_gb=$(awk -v bytes="$total" 'BEGIN { printf "%.1f", bytes / 2^30 }')
echo "$active" | awk '$1 != "" { printf "swap: %s (%s) active, %.1f GB\n", $1, $2, $3 / 2^30 }'
if [ "$total" -ge $((size_bytes - 1048576)) ]; then
  echo "swap: $total_gb GB active, at least SWAP_GB = $size_gb, nothing to do" \
    "(vm.swappiness is $(cat /proc/sys/vm/swappiness))"
  exit 0
fi
echo "swap: $total_gb GB active, less than SWAP_GB = $size_gb, adding $file"

[ "$(id -u)" -eq 0 ] || fail "adding swap needs root"
if echo "$active" | awk -v name="$file" '$1 == name { found = 1 } END { exit !found }'; then
  fail "$file is active but too small; set SWAP_FILE to a new path, since active swap is never taken down here"
fi

# Reuse a swap file left from before a reboot
if [ -e "$file" ]; then
  length=$(stat -c %s "$file")
  if [ "$length" -lt "$size_bytes" ]; then
    fail "$file exists with $((length / 1024 ** 3)) GB, less than SWAP_GB; remove it or set SWAP_FILE"
  fi
  echo "swap: reusing $file"
  swapon "$file" || fail "swapon $file did not succeed; remove the file to have it made again"
else
  # Create the file
  # 5 GB of the disk is kept for the flow's databases, which take 0.3 to 0.5 GB each at this size.
  directory=$(dirname "$file")
  free=$(df -B1 --output=avail "$directory" | tail -1)
  if [ "$free" -lt $((size_bytes + 5 * 1024 ** 3)) ]; then
    fail "$directory has $((free / 1024 ** 3)) GB free, $size_gb GB and 5 GB to spare are needed"
  fi
  echo "swap: allocating $size_gb GB in $file"
  fallocate -l "$size_bytes" "$file" || { rm -f "$file"; fail "fallocate $file did not succeed"; }
  chmod 600 "$file"
  mkswap "$file" > /dev/null || { rm -f "$file"; fail "mkswap $file did not succeed"; }

  # swapon refuses a file with holes, which fallocate leaves on some file systems, so such a file is
  # written out in full with dd.
  if ! swapon "$file" 2> /dev/null; then
    echo "swap: swapon refused the allocated file, writing it with dd"
    rm -f "$file"
    dd if=/dev/zero of="$file" bs=1M count=$((size_gb * 1024)) status=none ||
      { rm -f "$file"; fail "dd $file did not succeed"; }
    chmod 600 "$file"
    mkswap "$file" > /dev/null || { rm -f "$file"; fail "mkswap $file did not succeed"; }
    swapon "$file" || { rm -f "$file"; fail "swapon $file did not succeed"; }
  fi
fi

# Set swappiness
# At 100 the kernel pages out anonymous memory as readily as it drops file cache, so the router's idle
# tile data goes to swap early instead of the whole machine stalling in reclaim near the memory limit.
sysctl -q -w vm.swappiness="$swappiness" || fail "sysctl vm.swappiness=$swappiness did not succeed"

swapon --show
echo "swap: $file active, vm.swappiness = $(cat /proc/sys/vm/swappiness)"
