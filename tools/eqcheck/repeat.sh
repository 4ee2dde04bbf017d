#!/bin/bash
# Repeat one finished eqcheck job on the same inputs and tabulate the verdicts.
#
#   tools/eqcheck/repeat.sh WORK OUT RUNS CPUS [SPINNERS [DETAIL]]
#
# WORK is a work folder that an equiv-top target left (job.yaml and in/), OUT a
# new folder for the copies, RUNS how many runs in a row, CPUS the CPU list that
# every run is pinned to (taskset), and SPINNERS how many busy loops share those
# CPUs during the runs (0 by default). DETAIL=1 has the tool write its step log
# (EQCHECK_VERBOSE=step) into each run's eqcheck.log. The job file is used as
# written, threads and wall budget included. Each run gets a copy of the inputs in its own folder.
# OUT/runs.tsv gets one row a run; the script prints a summary and exits 0 when
# every run ran, whatever their verdicts, and 1 when a run left no report.
set -u
work=${1:?work folder}; out=${2:?output folder}; runs=${3:?runs}; cpus=${4:?cpu list}; spinners=${5:-0}; detail=${6:-0}
test -s "$work/job.yaml" -a -d "$work/in" || { echo "repeat: no job.yaml and in/ in $work"; exit 1; }
out=$(realpath -m "$out")
rm -rf "$out" && mkdir -p "$out"
spin_pids=()
cleanup() { for pid in "${spin_pids[@]}"; do kill "$pid" 2>/dev/null; done; }
trap cleanup EXIT
for _ in $(seq 1 "$spinners"); do
  taskset -c "$cpus" sh -c 'while :; do :; done' &
  spin_pids+=($!)
done
printf 'run\texit\tverdict\twall_s\tcpu_s\tpeak_rss_mb\tstarted\twhy\n' > "$out/runs.tsv"
missing=0
for i in $(seq 1 "$runs"); do
  dir=$out/run$i
  mkdir -p "$dir"
  cp -r "$work/in" "$dir/in"
  cp "$work/job.yaml" "$dir/job.yaml"
  started=$(date -u +%H:%M:%S)
  status=0
  if [ "$detail" = 1 ]; then
    (cd "$dir" && EQCHECK_VERBOSE=step taskset -c "$cpus" eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
  else
    (cd "$dir" && taskset -c "$cpus" eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
  fi
  rm -rf "$dir/in"
  if [ ! -s "$dir/report.json" ]; then
    printf '%s\t%s\tno report\t\t\t\t%s\t\n' "$i" "$status" "$started" >> "$out/runs.tsv"
    missing=$((missing + 1))
    continue
  fi
  python3 - "$dir/report.json" "$i" "$status" "$started" >> "$out/runs.tsv" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
used = report["resources"]
print("\t".join([sys.argv[2], sys.argv[3], report["verdict"], "%.1f" % used["wall_s"], "%.1f" % used["cpu_s"],
                 str(used["peak_rss_mb"]), sys.argv[4], report["why"][:80]]))
EOF
done
echo "repeat: $runs runs of $work on CPUs $cpus beside $spinners busy loops, step log $detail"
cut -f3 "$out/runs.tsv" | tail -n +2 | sort | uniq -c | sed 's/^/repeat: /'
test "$missing" -eq 0 || { echo "repeat: $missing runs left no report"; exit 1; }
