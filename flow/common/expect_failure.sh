#!/bin/sh
# Run a check on a bad input; pass only if it fails on the named item
# usage: expect_failure.sh ITEM LOG COMMAND...
# The checks print "check ITEM COUNT ..." and fail when a count is not zero.
item=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
    echo "FAIL $item: the check passed on a bad input ($log)"
    exit 1
fi
if grep -Eq "^check $item +[1-9]" "$log"; then
    echo "ok   $item failed as expected"
else
    echo "FAIL $item: the check failed, but not on $item ($log)"
    exit 1
fi
