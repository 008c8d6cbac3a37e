import fnmatch
import re

TWIN = re.compile(r'^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$')
RESET_SYNC = re.compile(r'^DFFASRHQN')
SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL)')


def is_sequential(inst):
    return bool(SEQUENTIAL.match(inst.getMaster().getName()))


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith('SDF')


def split_name(name):
    parent, _, leaf = name.replace('\\', '').rpartition('.')
    return parent, leaf


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet():
            return iterm.getNet()
    return None


def single_flop_load(net, hops=3):
    """The one flop that a net feeds through a chain of single-load gates, such as a synchronous reset."""
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) != 1:
        return None
    inst = loads[0].getInst()
    if is_sequential(inst):
        return inst if loads[0].getMTerm().getName() == 'D' else None
    after = output_net(inst)
    return single_flop_load(after, hops - 1) if hops and after else None


def is_sync_first_stage(inst):
    """First stage of a synchronizer: a flop named stage1 whose output reaches only one other flop.

    The second stage takes the name of the wire that it drives, so only the first keeps the module's name.
    """
    _, leaf = split_name(inst.getName())
    net = output_net(inst)
    return leaf.startswith('stage1') and net is not None and single_flop_load(net) is not None


def left_out_reason(inst, exclude_patterns):
    """Why a functional flop keeps its plain master, or None when it must become a scan flop."""
    if RESET_SYNC.match(inst.getMaster().getName()):
        return 'reset synchronizer'
    if is_sync_first_stage(inst):
        return 'synchronizer first stage'
    if any(fnmatch.fnmatchcase(inst.getName().replace('\\', ''), pattern) for pattern in exclude_patterns):
        return 'excluded in the settings'
    return None
