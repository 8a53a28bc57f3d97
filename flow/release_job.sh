#!/usr/bin/env bash
# One job of the release

set -uo pipefail

usage="usage: flow/release_job.sh FOLDER NAME SECONDS COMMAND [ARGUMENT ...]"
[ $# -ge 4 ] || { echo "$usage"; exit 2; }
folder=$1
name=$2
limit=$3
shift 3
mkdir -p "$folder"
log=$folder/$name.log
rm -f "$folder/$name.status"

# run the job under its time limit
echo "release: $name started at $(date +%H:%M:%S), limit $limit s, log $log"
started=$(date +%s)
timeout --kill-after=60 "$limit" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - started ))

# Record the end for the summary. The job's own exit status goes in the
# record and not to make, so that one failed job does not stop the others.
echo "exit $status seconds $seconds limit $limit" > "$folder/$name.status"
case $status in
    0) echo "release: $name passed in $seconds s" ;;
    124|137) echo "release: $name stopped at its limit of $limit s" ;;
    *) echo "release: $name failed with exit status $status after $seconds s" ;;
esac
exit 0
