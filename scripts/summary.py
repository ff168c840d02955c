import contextlib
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

    def conclude(self, failures):
        if failures:
            self.fail(' and '.join(failures))
        self.passed()

    @contextlib.contextmanager
    def checking(self, *reported):
        """Turns an error of the check into its verdict. An error of a kind in reported is given by its text alone."""
        try:
            yield
        except Summary.Failed:
            pass
        except reported as error:
            self.fail(str(error), raise_failed=False)
        except Exception as error:
            self.fail(f'{type(error).__name__}: {error}', raise_failed=False)


def write_summary(path, lines, failures):
    """summary.txt of the figure lines and a verdict that names every failure. Returns the verdict."""
    verdict = 'result FAIL ' + '; '.join(failures) if failures else 'result PASS'
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines + [verdict]) + '\n')
    return verdict
