#!/usr/bin/env bash
# Runs a command and prints the time that it took under a label, keeping its exit status.
label=$1
shift
start=$(date +%s)
status=0
"$@" || status=$?
echo "time: $label took $(($(date +%s) - start)) s (exit $status)"
exit $status
