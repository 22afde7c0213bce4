"""Slack and path records of the own timing sessions, on the sign-off run or on the views."""
from runs import ReportError, read_text, to_float

SESSION_FIELDS = {"session": 4, "input": 2, "slack": 7, "worst": 3, "port": 7, "group": 8, "idle": 2, "end": 1}


def read_session(path):
    """A TSV of an own timing session, on the sign-off run or on the views."""
    session = {"slacks": [], "worst": {}, "ports": {}, "groups": [], "inputs": [], "idle": [], "kind": None}
    done = False
    for number_, line in enumerate(read_text(path).split("\n"), 1):
        if not line:
            continue
        fields = line.split("\t")
        where = "%s:%d" % (path, number_)
        if fields[0] not in SESSION_FIELDS:
            raise ReportError("%s: unparsed line of kind %r" % (where, fields[0]))
        if len(fields) != SESSION_FIELDS[fields[0]]:
            raise ReportError("%s: unparsed %s line of %d fields" % (where, fields[0], len(fields)))
        kind = fields[0]
        side = {"slack": 1, "worst": 1, "port": 2, "group": 2}.get(kind)
        if side is not None and fields[side] not in ("max", "min"):
            raise ReportError("%s: unparsed %s line, no side max or min" % (where, kind))
        if kind == "session":
            session["kind"], session["mode"], session["corner"] = fields[1:]
        elif kind == "input":
            session["inputs"].append(fields[1])
        elif kind == "slack":
            session["slacks"].append((fields[1], fields[2], to_float(fields[4], where), fields[5], fields[6]))
        elif kind == "worst":
            session["worst"][fields[1]] = to_float(fields[2], where)
        elif kind == "port":
            session["ports"][(fields[1], fields[2])] = (to_float(fields[3], where), fields[4], fields[5],
                                                        int(to_float(fields[6], where)))
        elif kind == "group":
            session["groups"].append({"group": fields[1], "side": fields[2], "rank": int(to_float(fields[3], where)),
                                      "slack": to_float(fields[4], where), "start": fields[5], "end": fields[6],
                                      "index": int(to_float(fields[7], where))})
        elif kind == "idle":
            session["idle"].append(fields[1])
        else:
            done = True
    if not done:
        raise ReportError("%s has no end line, so the session did not finish" % path)
    if session["kind"] is None or set(session["worst"]) != {"max", "min"} or not session["slacks"]:
        raise ReportError("%s lacks its session line, a worst slack or the slack lines" % path)
    return session
