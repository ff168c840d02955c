import os


class Summary:
    """summary.txt of an own check: figure lines, then one result line. Notes go to report.txt beside it."""

    class Failed(Exception):
        pass

    def __init__(self, folder):
        self.folder = folder
        os.makedirs(folder, exist_ok=True)
        self.figures = []
        self.notes = []
        self.exit_code = 1
        self.done = False
        for name in ('summary.txt', 'report.txt'):
            if os.path.exists(os.path.join(folder, name)):
                os.remove(os.path.join(folder, name))

    def figure(self, key, value):
        if ':' in key or key != key.lower() or ' ' in key:
            raise ValueError(f'figure key {key!r} is not a plain lower-case word')
        self.figures.append((key, value))
        print(f'figure {key} {value}', flush=True)

    def note(self, text):
        self.notes.append(text)
        print(f'note: {text}', flush=True)

    def write(self, result):
        if self.done:
            return
        self.done = True
        with open(os.path.join(self.folder, 'report.txt'), 'w') as handle:
            handle.write(''.join(f'{note}\n' for note in self.notes))
        with open(os.path.join(self.folder, 'summary.txt'), 'w') as handle:
            for key, value in self.figures:
                handle.write(f'figure {key} {value}\n')
            handle.write(f'{result}\n')
        print(result, flush=True)

    def fail(self, reason, raise_failed=True):
        self.write(f'result FAIL {" ".join(reason.split())}')
        self.exit_code = 1
        if raise_failed:
            raise Summary.Failed(reason)

    def passed(self):
        self.write('result PASS')
        self.exit_code = 0
