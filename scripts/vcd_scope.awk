# VCD SCOPE FILTER
# Writes the part of a VCD that lies in one scope and its subscopes, with the
# scopes above it, and drops every other variable and its value changes.
#   awk -v scope=fcl_tb.dut -f scripts/vcd_scope.awk in.vcd > out.vcd
#
# The IR report reads the activity of the block at the testbench's instance
# of it, and the testbench's own variables are of no use there. One of them
# stops OpenSTA's VCD reader: the testbench's real variables change as lines
# 'r<value> <code>', and when the identifier code begins with '#' the reader
# takes it for a time stamp and stops with "stoll" (seen on the activity dump
# of commit dfdefd0, code '#%)' of a realtime in the testbench's main block).
#
# The filter fails (exit status 1, no output kept by the caller) when the
# scope is not found or holds no variable, or when a value change names a
# code that the header did not declare.

function fail(message) {
    print "vcd_scope: " message > "/dev/stderr"
    failed = 1
    exit 1
}

BEGIN {
    if (scope == "") fail("no scope given (-v scope=a.b)")
    header = 1
    depth = 0
    kept_vars = 0
    found = 0
}

# Header: scopes are kept when they lie on the way to the scope or inside it.
header && $1 == "$scope" {
    depth++
    path[depth] = (depth == 1) ? $3 : path[depth - 1] "." $3
    inside[depth] = (path[depth] == scope || index(path[depth], scope ".") == 1)
    above[depth] = (index(scope, path[depth] ".") == 1)
    if (path[depth] == scope) found = 1
    if (inside[depth] || above[depth]) print
    next
}
header && $1 == "$upscope" {
    if (depth == 0) fail("line " NR ": $upscope without a scope")
    if (inside[depth] || above[depth]) print
    depth--
    next
}
header && $1 == "$var" {
    declared[$4] = 1
    if (depth > 0 && inside[depth]) {
        keep[$4] = 1
        kept_vars++
        print
    }
    next
}
header && $1 == "$enddefinitions" {
    if (!found) fail("scope " scope " is not in the dump")
    if (kept_vars == 0) fail("scope " scope " holds no variable")
    header = 0
    print
    next
}
header { print; next }

# Value changes. A line that begins with '#' is a time stamp, since a scalar
# change begins with its value (0, 1, x or z).
/^#/ || /^\$/ || /^[ \t]*$/ { print; next }
/^[bBrR]/ {
    if (!($2 in declared)) fail("line " NR ": value change of undeclared code " $2)
    if ($2 in keep) print
    next
}
/^[01xXzZ]/ {
    code = substr($0, 2)
    if (!(code in declared)) fail("line " NR ": value change of undeclared code " code)
    if (code in keep) print
    next
}
{ fail("line " NR ": not a VCD line: " $0) }

END {
    if (failed) exit 1
    if (header) fail("no $enddefinitions in the dump")
}
