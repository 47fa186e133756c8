#!/usr/bin/env bash
set -euo pipefail
usage="usage: run_stage.sh STAGE --keys DIR [--after STAGE] [--reads FILES] [--writes FILES] --log FILE [--dry-run] -- COMMAND..."

# arguments
stage=""
keys=""
after=""
reads=""
writes=""
log=""
dry_run=0
while [ $# -gt 0 ]; do
  case $1 in
    --keys) keys=$2; shift 2 ;;
    --after) after=$2; shift 2 ;;
    --reads) reads=$2; shift 2 ;;
    --writes) writes=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    --dry-run) dry_run=1; shift ;;
    --) shift; break ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) stage=$1; shift ;;
  esac
done
if [ -z "$stage" ] || [ -z "$keys" ] || [ -z "$log" ] || [ $# -eq 0 ]; then
  echo "$usage" >&2
  exit 2
fi
read -r -a input_files <<< "$reads"
read -r -a output_files <<< "$writes"
root=$(pwd -P)
log_name=${log#"$root"/}

fail() {
  echo "$stage: FAIL: $1"
  exit 1
}

# key of the previous stage; a dry run takes the one that the previous dry run left
previous_key=""
if [ -n "$after" ]; then
  if [ $dry_run -eq 1 ]; then
    previous_file=$keys/dry/$after.key
  else
    previous_file=$keys/$after.key
  fi
  [ -s "$previous_file" ] || fail "$after has not been built"
  previous_key=$(cat "$previous_file")
fi

# the inputs by content, and the command with the project's path taken out, so that a
# copy of the project elsewhere has the same key
manifest="stage $stage
command $*"
if [ -n "$after" ]; then
  manifest+="
after $after $previous_key"
fi
for file in "${input_files[@]}"; do
  [ -f "$file" ] || fail "input $file does not exist"
  manifest+="
$(sha256sum "$file")"
done
manifest=${manifest//"$root"/.}

# installed tools and kit files, so that a changed tool or kit builds the stage again
[ -d "${FLOW_HOME:-}/platforms/asap7" ] || fail "FLOW_HOME does not hold the asap7 platform"
kit=$(cd "$FLOW_HOME" && find Makefile scripts platforms/asap7 -type f -print0 | sort -z | xargs -0 sha256sum | sha256sum | cut -c 1-16)
manifest+="
tools openroad $(openroad -version 2>&1 | tail -n 1), $(yosys -V), kit $kit"

# reason to run, if any
reason=""
if [ ! -s "$keys/$stage.key" ] || [ ! -f "$keys/$stage.inputs" ]; then
  reason="it has no key"
elif [ "$manifest" != "$(cat "$keys/$stage.inputs")" ]; then
  changes=$(awk 'NR == FNR {old[$0] = 1; next} !($0 in old) {print}' "$keys/$stage.inputs" - <<< "$manifest")
  reason="an input was removed"
  if [ -n "$changes" ]; then
    reason=$(while read -r first second _; do
      case $first in
        command) echo "its command changed" ;;
        after) echo "$after was rebuilt" ;;
        tools) echo "a tool or kit file changed" ;;
        *) echo "$second changed" ;;
      esac
    done <<< "$changes" | paste -s -d '|' - | sed 's/|/, /g')
  fi
fi
if [ -n "$after" ] && [ "$previous_key" = pending ]; then
  reason="$after would run"
fi
for file in "${output_files[@]}"; do
  if [ -z "$reason" ] && [ ! -s "$file" ]; then
    reason="${file#"$root"/} is missing"
  fi
done

# dry run
if [ $dry_run -eq 1 ]; then
  mkdir -p "$keys/dry"
  if [ -n "$reason" ]; then
    echo "$stage: would run, since $reason"
    echo pending > "$keys/dry/$stage.key"
  else
    echo "$stage: up to date"
    cp "$keys/$stage.key" "$keys/dry/$stage.key"
  fi
  exit 0
fi
if [ -z "$reason" ]; then
  echo "$stage: up to date"
  exit 0
fi

# run; the key goes first, so that a stage that fails or is stopped runs again
mkdir -p "$keys" "$(dirname "$log")"
rm -f "$keys/$stage.key" "$keys/$stage.inputs" "$keys/dry/$stage.key"
echo "$stage: running, since $reason; log $log_name"
start=$SECONDS
status=0
"$@" > "$log" 2>&1 || status=$?
elapsed=$((SECONDS - start))
if [ $status -ne 0 ]; then
  tail -n 5 "$log" | sed 's/^/  /'
  fail "exit status $status after $elapsed s, see $log_name"
fi
for file in "${output_files[@]}"; do
  [ -s "$file" ] || fail "${file#"$root"/} was not written, see $log_name"
done

# the key covers the outputs too, so that the next stages run again after any rebuild
# whose outputs differ, even with the same inputs
printf '%s\n' "$manifest" > "$keys/$stage.inputs"
{
  printf '%s\n' "$manifest"
  for file in "${output_files[@]}"; do
    sha256sum < "$file"
  done
} | sha256sum | cut -d ' ' -f 1 > "$keys/$stage.key.new"
mv "$keys/$stage.key.new" "$keys/$stage.key"
echo "$stage: done in $((elapsed / 60)) min $((elapsed % 60)) s"
