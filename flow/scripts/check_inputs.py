import os
import sys


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, "")
    if value:
        return value
    if default is None:
        fail(f"input: {name} is not set")
    return default


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"input: no {what} {path}")
    return path


def tcl(design, command):
    # evalTclString does not raise on a Tcl error, so the result is checked by catch
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ set message \"error: $message\" }} "
                                  "else { set message }")
    if result.startswith("error: "):
        fail(f"{command.split()[0]}: {result[7:400]}")
    return result
