#!/usr/bin/env bash
# ============================================================================
# eco_local_route.sh   rounds of local ECO routing and rule checks
# ============================================================================

set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: eco_local_route.sh INPUT.odb NETS.txt RESULT.odb WORK_DIR" >&2
  exit 1
fi
input=$(realpath -m "$1")
nets=$(realpath -m "$2")
result=$(realpath -m "$3")
work=$(realpath -m "$4")
rounds=${ECO_LOCAL_ROUNDS:-3}
threads=${ECO_LOCAL_THREADS:-4}
script=$(dirname "$(realpath "$0")")/eco_local_route.tcl

fail() {
  echo "eco_local_route: FAIL $*"
  exit 1
}

case $rounds in
  ''|*[!0-9]*) fail "ECO_LOCAL_ROUNDS '$rounds' is not a whole number" ;;
esac
[ -r "$input" ] || fail "no database $input"
[ -r "$nets" ] || fail "no list of nets $nets"
command -v openroad > /dev/null || fail "openroad is not on the path"
rm -f "$result" "$work/keepouts.txt"
mkdir -p "$work"
summary=$work/sessions.txt
printf '%-16s %10s %10s %6s\n' session seconds peak_GB status > "$summary"

# Each session is a process of its own, so that no two hold the block
session() {
  local name=$1 folder=$2
  shift 2
  local status=0
  mkdir -p "$folder"
  env ECO_LOCAL_PASS="$name" ECO_LOCAL_WORK="$folder" "$@" \
    /usr/bin/time -v -o "$folder/$name.time" \
    timeout 2h openroad -no_init -threads "$threads" -exit "$script" > "$folder/$name.log" 2>&1 || status=$?
  local seconds peak
  seconds=$(awk -F': ' '/Elapsed \(wall clock\)/ {n = split($2, t, ":"); s = 0; for (i = 1; i <= n; i++) s = s * 60 + t[i]; print int(s)}' "$folder/$name.time")
  peak=$(awk '/Maximum resident set size/ {printf "%.1f", $NF / 1048576}' "$folder/$name.time")
  printf '%-16s %10s %10s %6s\n' "$(basename "$folder")/$name" "${seconds:-?}" "${peak:-?}" "$status" >> "$summary"
  grep -E '^\[(INFO|WARNING) FLW|^eco_local_route' "$folder/$name.log" || true
  return $status
}

routed=$work/routed_nets.txt
{ grep -v '^\s*\(#\|$\)' "$nets" || true; } | sort -u > "$routed"
[ -s "$routed" ] || fail "$nets names no net"
database=$input
todo=$nets
keepouts=
round=0
while true; do
  folder=$work/round$round
  # A session stopped by a signal can end with status 0, so each pass must
  # also leave its output
  rm -f "$folder/wires.txt" "$folder/result.odb" "$folder/markers.txt"
  session route "$folder" ECO_LOCAL_DB="$database" ECO_LOCAL_NETS="$todo" ECO_LOCAL_KEEPOUTS="$keepouts" \
    && [ -s "$folder/wires.txt" ] || fail "routing of round $round failed ($folder/route.log)"
  session splice "$folder" ECO_LOCAL_DB="$database" ECO_LOCAL_RESULT="$folder/result.odb" \
    && [ -s "$folder/result.odb" ] || fail "splicing of round $round failed ($folder/splice.log)"
  database=$folder/result.odb
  status=0
  session check "$folder" ECO_LOCAL_DB="$database" ECO_LOCAL_NETS="$routed" ECO_LOCAL_INPUT="$input" \
    || status=$?
  [ $status -eq 0 ] || [ $status -eq 2 ] || fail "rule check of round $round failed ($folder/check.log)"
  [ -f "$folder/markers.txt" ] || fail "rule check of round $round ended without its markers ($folder/check.log)"
  if [ $status -eq 0 ]; then
    break
  fi
  [ "$round" -lt "$rounds" ] || fail "rule markers on nets routed again after $rounds rounds ($folder/markers.txt)"
  [ -s "$folder/reroute.txt" ] || fail "round $round named no net to route again"
  # Keep-outs stay for the later rounds, since a held corner that one
  # route met can meet the next
  todo=$folder/reroute.txt
  keepouts=$work/keepouts.txt
  cat "$folder/keepouts.txt" >> "$keepouts"
  round=$((round + 1))
done

cp "$database" "$result"
cat "$summary"
echo "eco_local_route: PASS $(wc -l < "$routed") nets routed in $((round + 1)) rounds, $result written"
