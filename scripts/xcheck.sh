#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${XCHECK_OUT:-build/xcheck}
CYCLES=${XCHECK_CYCLES:-600}
TIMEOUT=${XCHECK_TIMEOUT:-120}
DECISION_CYCLES=${XCHECK_DECISION_CYCLES:-30000}
DECISION_TIMEOUT=${XCHECK_DECISION_TIMEOUT:-400}
SEED=${XCHECK_SEED:-1}

LEVELS=${XCHECK_LEVELS:-willow_lane willow_top}

# Space-separated ORIGINAL=COPY pairs. Each COPY is compiled in place of the
# RTL file ORIGINAL in every level that lists it, so a broken copy can show
# that the check fails. An override that no level lists fails the run.
OVERRIDES=${XCHECK_RTL_OVERRIDE:-}
used_overrides=""

MODELS="sim/fakeregfile_128x64.sv sim/kit/asap7_cells_dev.v"

# Each always_comb that writes one bit of a vector with a constant select is
# made sensitive to the whole vector, which changes how often it runs but
# never its result. The compare tree's arrays are indexed by heap node, from
# 1, so element 0 of three of them is never driven and never read. Every
# other compiler message fails the level.
BENIGN='sorry: constant selects in always_\* processes are not (fully|currently) supported|u_best_select\.(pick_left|pick_right|take_right)\[0\] has no drivers'

failures=0

# FILE LIST
# Patterns are expanded in order and a file named twice is compiled once.
# Every pattern must match.
file_list() {
  python3 - "$1" "$OVERRIDES" <<'PYTHON'
import glob
import json
import os
import sys

design = json.load(open(sys.argv[1]))
overrides = dict(pair.split("=", 1) for pair in sys.argv[2].split())
files = []
for pattern in design["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        print("error no file matches " + pattern)
    for path in matches:
        if path not in files:
            files.append(path)
for original, copy in overrides.items():
    if original not in files:
        continue
    print("used " + original + " " + copy)
    if not os.path.isfile(copy):
        print("error override copy " + copy + " is missing")
    files[files.index(original)] = copy
for folder in design.get("inc", []):
    if not os.path.isdir(folder):
        print("error include folder " + folder + " is missing")
    print("inc " + folder)
for path in files:
    print("file " + path)
PYTHON
}

# ONE LEVEL
run_level() {
  local level=$1
  local design=$2
  local harness=tests/xcheck/${level}_xcheck.sv
  local folder=$OUT/$level
  local reasons=()
  local line

  rm -rf "$folder"
  mkdir -p "$folder"

  if [ ! -f "$design" ]; then
    reasons+=("design file $design is missing")
  fi
  for path in $harness $MODELS; do
    if [ ! -f "$path" ]; then
      reasons+=("$path is missing")
    fi
  done
  for tool in iverilog vvp python3 timeout awk; do
    if ! command -v "$tool" > /dev/null; then
      reasons+=("$tool is not on PATH")
    fi
  done

  if [ ${#reasons[@]} -eq 0 ]; then
    local sources=()
    local includes=()
    local kind
    local value
    if ! file_list "$design" > "$folder/files.txt"; then
      reasons+=("the file list of $design could not be read")
    fi
    while read -r kind value; do
      case $kind in
        file) sources+=("$value") ;;
        inc)  includes+=("-I$value") ;;
        used) echo "  $level: ${value% *} replaced by ${value#* }"
              used_overrides+=" ${value% *} " ;;
        *)    reasons+=("$value") ;;
      esac
    done < "$folder/files.txt"
    if [ ${#sources[@]} -eq 0 ]; then
      reasons+=("no RTL files listed in $design")
    fi

    # COMPILE
    # The RTL has no delays, so its missing time unit is harmless.
    if [ ${#reasons[@]} -eq 0 ]; then
      iverilog -g2012 -Wall -Wno-timescale -Wfloating-nets -s "${level}_xcheck" \
        -o "$folder/xcheck.vvp" "${includes[@]}" "${sources[@]}" $MODELS "$harness" \
        > "$folder/compile.log" 2>&1
      local compile_status=$?
      if [ $compile_status -ne 0 ] || [ ! -f "$folder/xcheck.vvp" ]; then
        reasons+=("compile error $compile_status, see $folder/compile.log")
        while read -r line; do
          reasons+=("$line")
        done < <(grep -vE "$BENIGN" "$folder/compile.log" | head -5)
      elif grep -vE "$BENIGN" "$folder/compile.log" | grep -q .; then
        reasons+=("compiler message outside the known list, see $folder/compile.log")
        while read -r line; do
          reasons+=("$line")
        done < <(grep -vE "$BENIGN" "$folder/compile.log" | head -5)
      fi
    fi

    # SIMULATE
    # The harness runs twice, with the core reset asserted at time 0 together
    # with the ring reset, and asserted after cycle 100 so that it ends after
    # the ring reset. The top runs a third time with both resets from time 0
    # and a late first ring_clk edge, then reads every lane's STATUS and runs
    # one acquisition to its decision, which takes about a minute in Icarus.
    # That run also checks every lane's ring guard at its core reset release.
    if [ ${#reasons[@]} -eq 0 ]; then
      local controls
      local scenarios="together:0 core_last:100"
      case $level in
        willow_lane) controls="seq_accum_done seq_ready res_valid ring_out_valid scan_out" ;;
        willow_top)  controls="dec_valid dec_tap_zero scan_phase ring_out_valid scan_out"
                     scenarios+=" decision:0" ;;
      esac

      local scenario
      for scenario in $scenarios; do
        local name=${scenario%:*}
        local log=$folder/sim_$name.log
        local cycles=$CYCLES
        local limit=$TIMEOUT
        local options=()
        if [ "$name" = decision ]; then
          cycles=$DECISION_CYCLES
          limit=$DECISION_TIMEOUT
          options=(+decision)
        fi
        timeout "$limit" vvp -n "$folder/xcheck.vvp" +seed="$SEED" +cycles="$cycles" \
          +core_reset_cycle="${scenario#*:}" ${options[@]+"${options[@]}"} > "$log" 2>&1
        local sim_status=$?
        if [ $sim_status -eq 124 ]; then
          reasons+=("$name: simulation timed out after $limit s")
        elif [ $sim_status -ne 0 ]; then
          reasons+=("$name: simulation exited with $sim_status, see $log")
        fi

        # Every line must be one of the harness's own, the harness must reach
        # its end with the full window, and every control output must have
        # been checked.
        while read -r line; do
          reasons+=("$name: $line")
        done < <(awk -v level="$level" -v cycles="$cycles" -v controls="$controls" '
          function field(key,    i, pair) {
            for (i = 3; i <= NF; i++) {
              split($i, pair, "=")
              if (pair[1] == key) return pair[2]
            }
            return ""
          }
          /^xcheck: (start|ring_out|seq_accum_start|decision|guard) / { next }
          /^xcheck: unknown / {
            print $3 " unknown at cycle " field("cycle") " (" field("time_ns") " ns), value " field("value")
            next
          }
          /^xcheck: error / { sub(/^xcheck: error /, ""); print; next }
          /^xcheck: output / {
            seen[$3] = 1
            checked[$3] = field("checked")
            if (field("unknown") != 0) print $3 " unknown in " field("unknown") " of " field("checked") " checked cycles"
            next
          }
          /^xcheck: end / {
            ends++
            if ($3 != level) print "the log ends for " $3 ", not " level
            if (field("cycles") != cycles) print "the window ended after " field("cycles") " cycles, not " cycles
            if (field("errors") == "") print "the end line has no error count"
            else if (field("errors") + 0 != 0) errors = field("errors")
            next
          }
          { print "unrecognized line: " $0 }
          END {
            if (ends != 1) print "the harness did not reach its end"
            n = split(controls, names, " ")
            for (i = 1; i <= n; i++) {
              if (!(names[i] in seen)) print names[i] " was never reported"
              else if (checked[names[i]] + 0 == 0) print names[i] " was never checked"
            }
            if (errors != "") print "the harness counted " errors " errors"
          }
        ' "$log")
      done
    fi
  fi

  if [ ${#reasons[@]} -eq 0 ]; then
    if [ "$level" = willow_top ]; then
      echo "PASS $level: control outputs known in each of $CYCLES cycles after reset, resets together and core reset last, and through $DECISION_CYCLES cycles to a decision after minimum resets with a late ring_clk, every lane's ring guard on from its core release to its ring reset"
    else
      echo "PASS $level: control outputs known in each of $CYCLES cycles after reset, resets together and core reset last"
    fi
  else
    for line in "${reasons[@]}"; do
      echo "  $level: $line"
    done
    echo "FAIL $level: ${reasons[0]}"
    failures=$((failures + 1))
  fi
}

# LEVELS
if [ -z "${LEVELS// /}" ]; then
  echo "FAIL xcheck: no level selected"
  failures=$((failures + 1))
fi

for level in $LEVELS; do
  case $level in
    willow_lane) run_level willow_lane designs/willow_lane.json ;;
    willow_top)  run_level willow_top design.json ;;
    *)           echo "FAIL $level: no such level"
                 failures=$((failures + 1)) ;;
  esac
done

for pair in $OVERRIDES; do
  if [[ $used_overrides != *" ${pair%%=*} "* ]]; then
    echo "FAIL override: ${pair%%=*} is in no level's file list"
    failures=$((failures + 1))
  fi
done

[ "$failures" -eq 0 ]
