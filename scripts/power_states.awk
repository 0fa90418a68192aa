# ============================================================================
# power_states.awk
# Pin transitions of sample cells by cell state
# ============================================================================

# Run as: awk -v cells=LIST -f scripts/power_states.awk DUMP
# Each LIST line holds an instance, its clock pin and its other pins. A
# clock pin edge is counted with the other pins' values before its time
# step, any other transition with their values after it, because in a
# simulation without delays the data changes in the clock edge's own step.

BEGIN {
    while ((getline line < cells) > 0) {
        count = split(line, field, " ")
        if (count < 2 || substr(line, 1, 1) == "#")
            continue
        instance = field[1]
        clock_pin[instance] = field[2]
        pin_count[instance] = count - 1
        for (i = 2; i <= count; i++) {
            pin_name[instance, i - 1] = field[i]
            listed[instance, field[i]] = 1
        }
        watched[instance] = 1
    }
    if (length(watched) == 0) {
        print "STATES ERROR: no cells in " cells > "/dev/stderr"
        exit 2
    }
}

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

!body && $1 == "$scope" {
    scope[++depth] = $3
    next
}

!body && $1 == "$upscope" {
    depth--
    next
}

# Cells sit four levels down, below power_tb, bench and dut
!body && $1 == "$var" {
    if (depth == 4 && (scope[4] in watched) && ((scope[4], $5) in listed)) {
        pin_id[scope[4], $5] = $4
        users[$4] = users[$4] " " scope[4] SUBSEP $5
    }
    next
}

!body && $1 == "$enddefinitions" {
    body = 1
    for (instance in watched)
        for (i = 1; i <= pin_count[instance]; i++)
            if (!((instance, pin_name[instance, i]) in pin_id)) {
                print "STATES ERROR: no dump entry for " instance "/" pin_name[instance, i] > "/dev/stderr"
                failed = 1
            }
    if (failed)
        exit 2
    next
}

!body {
    next
}

# ----------------------------------------------------------------------------
# Value changes
# ----------------------------------------------------------------------------

/^#/ {
    stamp = substr($0, 2) + 0
    if (first == "")
        first = stamp
    else
        settle()
    now = stamp
    next
}

/^\$/ {
    next
}

{
    kind = substr($0, 1, 1)
    if (kind !~ /^[01xzXZ]$/)
        next
    id = substr($0, 2)
    if (!(id in users))
        next
    if (!(id in value)) {
        value[id] = kind
        since[id] = now
        next
    }
    if (!(id in pending)) {
        if (kind == value[id])
            next
        changed[++change_count] = id
    }
    pending[id] = kind
}

function state_of(instance, skip, after,    i, pin, id, text) {
    text = ""
    for (i = 1; i <= pin_count[instance]; i++) {
        pin = pin_name[instance, i]
        if (pin == skip)
            continue
        id = pin_id[instance, pin]
        text = text (text == "" ? "" : ",") pin "=" ((after && (id in pending)) ? pending[id] : value[id])
    }
    return text
}

function settle(    n, k, id, count, list, part, edge, after) {
    for (n = 1; n <= change_count; n++) {
        id = changed[n]
        if (value[id] == pending[id])
            continue
        if (value[id] == "0" && pending[id] == "1")
            edge = "rise"
        else if (value[id] == "1" && pending[id] == "0")
            edge = "fall"
        else
            edge = "other"
        count = split(users[id], list, " ")
        for (k = 1; k <= count; k++) {
            split(list[k], part, SUBSEP)
            after = (part[2] != clock_pin[part[1]])
            events[part[1] SUBSEP part[2] SUBSEP edge SUBSEP state_of(part[1], part[2], after)]++
        }
    }
    for (n = 1; n <= change_count; n++) {
        id = changed[n]
        if (value[id] == "1")
            high[id] += now - since[id]
        since[id] = now
        value[id] = pending[id]
        delete pending[id]
    }
    change_count = 0
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

END {
    if (failed)
        exit 2
    if (first == "") {
        print "STATES ERROR: no time step in the dump" > "/dev/stderr"
        exit 2
    }
    settle()
    for (id in users)
        if (value[id] == "1")
            high[id] += now - since[id]
    printf "SPAN %d %d\n", first, now
    for (key in events) {
        split(key, part, SUBSEP)
        printf "EVENT %s %s %s %s %d\n", part[1], part[2], part[3], part[4], events[key]
    }
    for (instance in watched)
        for (i = 1; i <= pin_count[instance]; i++) {
            id = pin_id[instance, pin_name[instance, i]]
            printf "HIGH %s %s %.6f\n", instance, pin_name[instance, i], (now > first) ? high[id] / (now - first) : 0
        }
}
