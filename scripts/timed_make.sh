#!/bin/bash
# Runs make with the given arguments and puts the UTC time in front of each
# line of its output, so that scripts/stage_times.py can time each stage.
# The first and last lines give the commit and make's exit status.
#   scripts/timed_make.sh signoff > build/make-signoff.log
echo "start $(date -u +%FT%TZ) commit $(git rev-parse HEAD)"
stdbuf -oL make "$@" 2>&1 | while IFS= read -r line; do printf '%s %s\n' "$(date -u +%T)" "$line"; done
status=${PIPESTATUS[0]}
echo "rc $status end $(date -u +%FT%TZ)"
exit $status
