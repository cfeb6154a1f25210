from dataclasses import dataclass


@dataclass
class BankState:
    subframe: int = -1
    complete: bool = False


# banks holds the state of the symbol's stream in bank 0 and bank 1 at readout start
def select_bank(subframe, banks):
    own = subframe % 2
    state = banks[own]
    if state.complete and state.subframe == subframe:
        return own, False
    return 1 - own, True
