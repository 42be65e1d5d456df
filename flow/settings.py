import re


def parse_value(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [parse_value(word) for word in text[1:-1].split()]
    try:
        return float(text) if any(c in text for c in ".e") else int(text)
    except ValueError:
        return text


def read_settings(path):
    settings = {}
    pending = ""
    with open(path) as handle:
        for line in handle:
            # a braced value may go on over several lines
            line = pending + line
            if line.count("{") > line.count("}"):
                pending = line.rstrip("\n") + " "
                continue
            pending = ""
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = parse_value(match.group(2))
    return settings
