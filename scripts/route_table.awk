# Detailed routing time and memory by iteration

function flush_running() {
  if (iteration != "") {
    printf "%-10s %-16s %10s %10s %10s %12s %12s\n", iteration, kind, progress_violations, progress_elapsed, "-", progress_memory, "-"
    running = 1
  }
  iteration = ""
}

FNR == 1 {
  flush_running()
  header_due = 1
  after_route = 0
}

/\[INFO DRT-0195\] Start / {
  flush_running()
  if (header_due) {
    printf "%s\n", FILENAME
    printf "%-10s %-16s %10s %10s %10s %12s %12s\n", "Iteration", "Kind", "Violations", "Elapsed", "CPU", "Memory (MB)", "Peak (MB)"
    header_due = 0
  }
  iteration = $4
  sub(/[a-z]+$/, "", iteration)
  kind = $5
  for (i = 6; $i != "iteration."; i++)
    kind = kind " " $i
  violations = ""
  completing = "-"
  progress_violations = "-"
  progress_elapsed = "-"
  progress_memory = "-"
  rows++
  next
}

/^ *Completing [0-9]+% with [0-9]+ violations/ {
  completing = $4 " at " $2
}

/^ *elapsed time = .*memory = / && iteration != "" {
  progress_violations = completing
  progress_elapsed = $4
  sub(/,$/, "", progress_elapsed)
  progress_memory = $7
}

/\[INFO DRT-0199\] +Number of violations = / {
  violations = $NF
  sub(/\.$/, "", violations)
}

/\[INFO DRT-0198\] Complete detail routing/ {
  after_route = 1
}

# Time and memory of an iteration, or of the whole route
/\[INFO DRT-0267\] cpu time = / && (violations != "" || after_route) {
  split($0, field, /(cpu time|elapsed time|memory|peak) = /)
  cpu = field[2]; elapsed = field[3]; memory = field[4]; peak = field[5]
  sub(/, *$/, "", cpu); sub(/, *$/, "", elapsed)
  sub(/ .*/, "", memory); sub(/ .*/, "", peak)
  if (after_route) {
    printf "%-10s %-16s %10s %10s %10s %12s %12s\n", "total", "", last_violations, elapsed, cpu, memory, peak
    after_route = 0
  } else {
    printf "%-10s %-16s %10s %10s %10s %12s %12s\n", iteration, kind, violations, elapsed, cpu, memory, peak
    last_violations = violations
    iteration = ""
    violations = ""
  }
}

END {
  flush_running()
  if (!rows) {
    print "route-table: no detailed routing iteration (DRT-0195) in " (FILENAME == "" ? "the input" : FILENAME) > "/dev/stderr"
    exit 1
  }
  if (running)
    print "route-table: a dash marks an iteration that had not ended where the log stops"
}
