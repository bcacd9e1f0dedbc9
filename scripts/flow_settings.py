# Flow settings reader

import re
from pathlib import Path


def tcl_list(text):
    # Split a Tcl list, keeping braced words whole and taking off their outer braces
    words = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
        elif char.isspace() and not depth:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if depth:
        raise ValueError(f"unbalanced braces in {text!r}")
    if current:
        words.append(current)
    return words


class Settings:
    # The plain 'set NAME VALUE' lines and the text of a level's flow scripts
    def __init__(self, paths):
        self.values = {}
        self.texts = {}
        for path in paths:
            text = Path(path).read_text()
            self.texts[str(path)] = text
            self._read(text)

    def _read(self, text):
        lines = text.splitlines()
        index = 0
        while index < len(lines):
            found = re.match(r"^\s*set\s+(\w+)\s+(.*)$", lines[index])
            index += 1
            if not found:
                continue
            value = found.group(2).strip()
            while value.count("{") > value.count("}") and index < len(lines):
                value += "\n" + lines[index]
                index += 1
            if value.startswith("[") or value.startswith("$"):
                continue
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].strip()
            self.values[found.group(1)] = value

    def get(self, name):
        if name not in self.values:
            raise KeyError(f"the flow sets no {name}")
        return self.values[name]

    def resolve(self, word):
        # Replace a $name by its value
        if word.startswith("$"):
            return self.get(word[1:])
        return word

    def calls(self, command):
        # Return the argument text of every call of a command, joined over continued lines
        found = []
        for text in self.texts.values():
            joined = re.sub(r"\\\n\s*", " ", text)
            for line in joined.splitlines():
                line = line.strip()
                if line.startswith(command + " "):
                    found.append(line[len(command):].strip())
        return found
