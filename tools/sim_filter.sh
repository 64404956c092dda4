#!/bin/sh
# ============================================================================
# sim_filter.sh : the bench's own lines of a simulation log
# ============================================================================

# sim_filter.sh LOG
# The simulator prints its warnings with a file and line, and its banner and
# run time on lines of its own; the bench writes every other line.
exec grep -vE '^(/|[a-z_/]+\.s?v:[0-9]+: warning:)|^poppy |^%|^- |run time|elapsed' "$1"
