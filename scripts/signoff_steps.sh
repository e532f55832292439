#!/bin/bash
# Steps of the whole sign-off
set -uo pipefail

usage() {
  echo "usage: signoff_steps.sh step DIR TARGET KEY COMMAND..." >&2
  echo "       signoff_steps.sh summary DIR" >&2
  exit 2
}

pending=${SIGNOFF_PENDING:-signoff/pending}

# Keys of the pending list, one a row
pending_keys() {
  if [ -f "$pending" ]; then
    awk 'NF && $1 !~ /^#/ { print $1 }' "$pending"
  fi
}

# Rows of the command's own items for one level, narrowed to the open checks where the verdict names them
level_rows() {
  local level=$1 open=$2 row name rest check rows="" keys
  mapfile -t keys < <(pending_keys)
  for row in "${keys[@]}"; do
    case $row in
      early/*) continue ;;
      *:*) ;;
      *) continue ;;
    esac
    name=${row%%:*}
    rest=${row#*:}
    check=${rest%%:*}
    [[ $level == $name ]] || continue
    if [ -n "$open" ] && [[ ", $open, " != *", $check, "* ]]; then
      continue
    fi
    rows="${rows:+$rows, }$row"
  done
  echo "$rows"
}

# Run one make target into its log and keep its verdict
run_step() {
  [ $# -ge 4 ] || usage
  local dir=$1 target=$2 key=$3
  shift 3
  local log=$dir/$target.log
  local verdicts=$dir/verdicts.txt
  local verdict=FAIL detail="" status line level open failed blocked start seconds
  mkdir -p "$dir"
  touch "$verdicts"
  start=$(date +%s)

  # Hold back a project check after a failed build step, because it would read an older layout
  blocked=""
  if [ "$key" != - ] && [[ $key != *:* ]]; then
    blocked=$(awk -F '\t' '$2 == "-" && $3 == "FAIL" { printf "%s%s", sep, $1; sep = " " }' "$verdicts")
  fi
  if [ -n "$blocked" ]; then
    detail="not run, since $blocked failed"
    echo "signoff: $target $detail" > "$log"
  else
    echo "signoff: $target running, log in $log"
    "$@" > "$log" 2>&1
    status=$?
    case $key in
      -)
        if [ $status -eq 0 ]; then verdict=PASS; else detail="exit $status"; fi
        ;;
      *:*)
        # Judge a sign-off run by its last verdict line
        level=${key%%:*}
        line=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)\b' "$log" | tail -n 1)
        case $line in
          "SIGNOFF PASS"*)
            if [ $status -eq 0 ]; then verdict=PASS; else detail="SIGNOFF PASS, then exit $status"; fi
            ;;
          "SIGNOFF OPEN"*)
            open=$(echo "$line" | sed -n -E 's/.*[:;] open: ([^;]*).*/\1/p')
            detail=$(level_rows "$level" "$open")
            if [ $status -ne 0 ]; then
              detail="SIGNOFF OPEN, then exit $status"
            elif [ -n "$detail" ]; then
              verdict=LISTED
            else
              detail="SIGNOFF OPEN with no row of $level in $pending"
            fi
            ;;
          "")
            detail="no SIGNOFF line, exit $status"
            ;;
          *)
            failed=$(echo "$line" | sed -n -E 's/.*[:;] failed: ([^;]*).*/\1/p')
            detail=$(echo "$line" | cut -d ' ' -f 1-2)${failed:+, failed: $failed}
            ;;
        esac
        ;;
      *)
        if [ $status -eq 0 ]; then
          verdict=PASS
        elif pending_keys | grep -qxF "$key"; then
          verdict=LISTED
          detail=$key
        else
          detail="exit $status"
        fi
        ;;
    esac
  fi

  seconds=$(( $(date +%s) - start ))
  printf '%s\t%s\t%s\t%s\n' "$target" "$key" "$verdict" "$detail" >> "$verdicts"
  case $verdict in
    PASS) echo "signoff: $target PASS, $seconds s" ;;
    LISTED) echo "signoff: $target listed miss (pending: $detail), $seconds s" ;;
    *)
      echo "signoff: $target FAIL ($detail), $seconds s"
      tail -n 3 "$log" | sed 's/^/  /'
      ;;
  esac
}

# Count the verdicts, and hold the project's pending rows to the steps
summary() {
  [ $# -eq 1 ] || usage
  local verdicts=$1/verdicts.txt
  local total passed listed failed failed_steps problems=0 row steps keys
  if [ ! -s "$verdicts" ]; then
    echo "signoff: FAIL, no step has run"
    exit 1
  fi
  total=$(wc -l < "$verdicts")
  passed=$(awk -F '\t' '$3 == "PASS"' "$verdicts" | wc -l)
  listed=$(awk -F '\t' '$3 == "LISTED"' "$verdicts" | wc -l)
  failed=$(awk -F '\t' '$3 == "FAIL"' "$verdicts" | wc -l)
  failed_steps=$(awk -F '\t' '$3 == "FAIL" { printf " %s", $1 }' "$verdicts")

  # Check that every row of the project's own keys still lists a miss
  mapfile -t keys < <(pending_keys)
  for row in "${keys[@]}"; do
    [[ $row == *:* ]] && continue
    steps=$(awk -F '\t' -v key="$row" '$2 == key { print $3 }' "$verdicts" | sort -u | xargs)
    if [ -z "$steps" ]; then
      echo "signoff: pending row $row names none of the steps"
      problems=$((problems + 1))
    elif [ "$steps" = PASS ]; then
      echo "signoff: pending row $row lists no miss any more and must be removed"
      problems=$((problems + 1))
    fi
  done

  echo "signoff: $total steps: $passed passed, $listed listed in $pending, $failed failed${failed_steps:+:$failed_steps}"
  if [ "$failed" -gt 0 ] || [ "$problems" -gt 0 ]; then
    echo "signoff: FAIL"
    exit 1
  elif [ "$listed" -gt 0 ]; then
    echo "signoff: OPEN, every miss is listed in $pending"
  else
    echo "signoff: PASS, both levels signed off and every check passed"
  fi
}

[ $# -ge 1 ] || usage
mode=$1
shift
case $mode in
  step) run_step "$@" ;;
  summary) summary "$@" ;;
  *) usage ;;
esac
