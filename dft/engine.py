"""The compiled simulator behind numpy arrays: logic simulation of 64 lanes and single-fault simulation."""

import ctypes
import os

import numpy

FULL = numpy.uint64(0xFFFFFFFFFFFFFFFF)
OBSERVE_CAPTURE = 1
OBSERVE_OUTPUT = 2
OBSERVE_SCAN_OUT = 4


def _pointer(array, kind):
    return array.ctypes.data_as(ctypes.POINTER(kind))


class Engine:
    def __init__(self, model, library):
        self.model = model
        self.lib = ctypes.CDLL(library)
        nodes = model.nodes
        functions = {}
        node_func = []
        for node in nodes:
            key = id(node.function)
            if key not in functions:
                functions[key] = len(functions)
            node_func.append(functions[key])
        count = len(functions)
        # each function's prime cubes: ones in [one_ptr[f], one_ptr[f + 1]), zeros in [zero_ptr[f], zero_ptr[f + 1])
        ones_mask, ones_value, zeros_mask, zeros_value = [], [], [], []
        one_start, zero_start = [], []
        seen = {}
        for node in nodes:
            key = id(node.function)
            if key in seen:
                continue
            seen[key] = True
            one_start.append(len(ones_mask))
            for mask, value in node.function.ones:
                ones_mask.append(mask)
                ones_value.append(value)
        one_start.append(len(ones_mask))
        offset = len(ones_mask)
        seen = {}
        for node in nodes:
            key = id(node.function)
            if key in seen:
                continue
            seen[key] = True
            zero_start.append(offset + len(zeros_mask))
            for mask, value in node.function.zeros:
                zeros_mask.append(mask)
                zeros_value.append(value)
        zero_start.append(offset + len(zeros_mask))
        self.func_one_ptr = numpy.array(one_start, dtype=numpy.int32)
        self.func_zero_ptr = numpy.array(zero_start, dtype=numpy.int32)
        self.cube_mask = numpy.array(ones_mask + zeros_mask, dtype=numpy.uint16)
        self.cube_value = numpy.array(ones_value + zeros_value, dtype=numpy.uint16)
        self.function_count = count

        self.node_out = numpy.array([node.output for node in nodes], dtype=numpy.int32)
        pointers = [0]
        inputs = []
        for node in nodes:
            inputs.extend(node.inputs)
            pointers.append(len(inputs))
        self.node_in_ptr = numpy.array(pointers, dtype=numpy.int32)
        self.node_in = numpy.array(inputs, dtype=numpy.int32)
        self.node_func = numpy.array(node_func, dtype=numpy.int32)
        self.node_level = numpy.array([node.level for node in nodes], dtype=numpy.int32)
        self.levels = int(self.node_level.max()) + 1
        nets = len(model.net_names)
        fanout = [[] for _ in range(nets)]
        for index, node in enumerate(nodes):
            for position, net in enumerate(node.inputs):
                fanout[net].append((index, position))
        pointers = [0]
        fanout_node, fanout_pos = [], []
        for entries in fanout:
            for index, position in entries:
                fanout_node.append(index)
                fanout_pos.append(position)
            pointers.append(len(fanout_node))
        self.fanout_ptr = numpy.array(pointers, dtype=numpy.int32)
        self.fanout_node = numpy.array(fanout_node, dtype=numpy.int32)
        self.fanout_pos = numpy.array(fanout_pos, dtype=numpy.int32)
        self.net_observe = numpy.full(nets, -1, dtype=numpy.int32)
        kinds = []
        for name in model.scan_flops:
            self.net_observe[model.flop_capture[name]] = len(kinds)
            kinds.append(0)
        for port in model.observed_outputs:
            self.net_observe[model.net_index[port]] = len(kinds)
            kinds.append(1)
        for port in model.scan_outputs:
            self.net_observe[model.net_index[port]] = len(kinds)
            kinds.append(2)
        self.observe_kind = numpy.array(kinds, dtype=numpy.int32)
        self.nets = nets
        self.lib.model_init(
            ctypes.c_int(nets), ctypes.c_int(len(nodes)), ctypes.c_int(self.levels),
            _pointer(self.node_out, ctypes.c_int), _pointer(self.node_in_ptr, ctypes.c_int),
            _pointer(self.node_in, ctypes.c_int), _pointer(self.node_func, ctypes.c_int),
            _pointer(self.node_level, ctypes.c_int), _pointer(self.func_one_ptr, ctypes.c_int),
            _pointer(self.func_zero_ptr, ctypes.c_int), _pointer(self.cube_mask, ctypes.c_uint16),
            _pointer(self.cube_value, ctypes.c_uint16), _pointer(self.fanout_ptr, ctypes.c_int),
            _pointer(self.fanout_node, ctypes.c_int), _pointer(self.fanout_pos, ctypes.c_int),
            _pointer(self.net_observe, ctypes.c_int), _pointer(self.observe_kind, ctypes.c_int))

    def values(self):
        return numpy.zeros(self.nets, dtype=numpy.uint64), numpy.zeros(self.nets, dtype=numpy.uint64)

    def simulate(self, one, zero):
        self.lib.simulate(_pointer(one, ctypes.c_uint64), _pointer(zero, ctypes.c_uint64))

    def fault_simulate(self, one, zero, faults, observe, lanes, threads):
        """Detected lanes of each fault of a FaultSet slice (stem, branches, value arrays)."""
        stem, branch_ptr, branch_node, branch_pos, value = faults
        detected = numpy.zeros(len(stem), dtype=numpy.uint64)
        if len(stem):
            self.lib.fault_simulate(
                _pointer(one, ctypes.c_uint64), _pointer(zero, ctypes.c_uint64), ctypes.c_int(len(stem)),
                _pointer(stem, ctypes.c_int), _pointer(branch_ptr, ctypes.c_int), _pointer(branch_node, ctypes.c_int),
                _pointer(branch_pos, ctypes.c_int), _pointer(value, ctypes.c_int), ctypes.c_int(observe),
                ctypes.c_uint64(int(lanes)), _pointer(detected, ctypes.c_uint64), ctypes.c_int(threads))
        return detected


    def shift_simulate(self, one, zero, state_nets, capture_nets, chains, faults, needed):
        """Detected and unknown lanes of up to 63 faults in a chain flush; raises if the fault-free lane fails."""
        ins, outs, lengths, offsets, bits = chains
        stem, branch_ptr, branch_node, branch_pos, value = faults
        detected = numpy.zeros(1, dtype=numpy.uint64)
        unknown = numpy.zeros(1, dtype=numpy.uint64)
        status = self.lib.shift_simulate(
            _pointer(one, ctypes.c_uint64), _pointer(zero, ctypes.c_uint64), ctypes.c_int(len(state_nets)),
            _pointer(state_nets, ctypes.c_int), _pointer(capture_nets, ctypes.c_int), ctypes.c_int(len(ins)),
            _pointer(ins, ctypes.c_int), _pointer(outs, ctypes.c_int), _pointer(lengths, ctypes.c_int),
            _pointer(offsets, ctypes.c_int), _pointer(bits, ctypes.c_ubyte), ctypes.c_int(int(lengths.max())),
            ctypes.c_int(len(stem)), _pointer(stem, ctypes.c_int), _pointer(branch_ptr, ctypes.c_int),
            _pointer(branch_node, ctypes.c_int), _pointer(branch_pos, ctypes.c_int), _pointer(value, ctypes.c_int),
            ctypes.c_int(len(needed)), _pointer(needed, ctypes.c_int),
            _pointer(detected, ctypes.c_uint64), _pointer(unknown, ctypes.c_uint64))
        if status:
            raise RuntimeError("the fault-free chain flush does not unload its load")
        return int(detected[0]), int(unknown[0])


def pack_faults(faults, indices):
    stem = numpy.array([faults[i].stem for i in indices], dtype=numpy.int32)
    pointers = [0]
    nodes, positions = [], []
    for i in indices:
        for node, position in faults[i].branches:
            nodes.append(node)
            positions.append(position)
        pointers.append(len(nodes))
    value = numpy.array([faults[i].stuck for i in indices], dtype=numpy.int32)
    return (stem, numpy.array(pointers, dtype=numpy.int32), numpy.array(nodes or [0], dtype=numpy.int32),
            numpy.array(positions or [0], dtype=numpy.int32), value)
